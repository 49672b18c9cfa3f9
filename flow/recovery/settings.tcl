# Release 1.2 settings, read after the flow's own

# Memories clocked this much before the registers' mean arrival at SS. A
# memory buffer with its wire is reckoned at 30 ps, and taps the tree within
# 80 um of the memory's clock pin.
set memory_clock_offset 40.0
set memory_buffer_delay 30.0
set memory_tap_reach 80.0

# Power recovery after routing: scan flops with this much setup slack go to
# the regular threshold voltage, and none may leave a path below the margin.
set vt_swap_slack 20.0
set vt_swap_margin 10.0
