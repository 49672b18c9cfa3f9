# Release 1.2 settings, read after the flow's own

# Memories clocked this much before the registers' mean arrival at SS. A
# memory buffer with its wire is reckoned at 30 ps, and taps the tree within
# 80 um of the memory's clock pin.
set memory_clock_offset 40.0
set memory_buffer_delay 30.0
set memory_tap_reach 80.0

# Leaf buffers of the tree builder's size, and what each becomes. At a leaf's
# load (23 fF) BUFx6f draws about 27% less internal power than BUFx8 for as
# fast a delay (Liberty at TT: 0.56 against 0.76 fJ a rise, 27.9 against
# 31.6 ps) at some 15% more output transition (32.9 against 28.7 ps).
set clock_leaf_resize {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Power recovery after routing: registers, then other cells outside the clock
# network, with this much setup slack go to the regular threshold voltage,
# and none may leave a path below the margin.
set vt_swap_slack 20.0
set vt_swap_margin 10.0
