# Options of the layout tool beyond OpenROAD's, read after flow/settings.tcl

# The tree builder spends skew on timing unless a limit holds it. Port
# registers must stay within 44 ps of the mean arrival.
lappend cts_options -max_skew 35
