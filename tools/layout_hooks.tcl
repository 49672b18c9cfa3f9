# Options of the layout tool beyond OpenROAD's, read after flow/settings.tcl

# The tree builder spends skew on timing unless a limit holds it. Port
# registers must stay within 44 ps of the mean arrival.
lappend cts_options -max_skew 35

# Called by each stage once its database and constraints are read, since
# these settings are stored in the design. Repairs take out port buffers that
# do not pay unless told to keep them, and sign-off wants one at every port
# that switches. A setup repair that finds the clock out of reach takes fewer
# steps, and at placement the gather request paths left -50 ps so.
proc after_open_stage {} {
  set_opt_config -keep_port_buffers 1 -close_reachable 1
}
