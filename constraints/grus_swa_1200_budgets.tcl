# grus_swa release 1.3, the 1.2 GHz speed grade: the compute clock's period
# and every budget and bound that counts in its cycles, for both modes'
# constraints (grus_swa_1200_func.sdc, grus_swa_1200_shift.sdc). Times in ps.
#
# Nothing below holds a time of another grade: change the period and every
# port budget, the reset bound and the crossing bounds follow.

set grade_period 833.3

# A share of the clk_core cycle, rounded up to 0.1 ps, so that a budget never
# falls below the specification's.
proc grade_share {percent} {
  return [expr {ceil($::grade_period * $percent * 0.1 - 1e-6) / 10.0}]
}

# Each interface keeps the share of the cycle that the top gave it in
# releases 1.0 to 1.2, rounded up to 0.01%: west edge (gather and scatter)
# 45.01%, east edge (voxel stream, interrupt) 39.95%, feature bus 50.07% each
# way, since its owner budgets one cycle across the footprint.
set grade_west_budget [grade_share 45.01]
set grade_east_budget [grade_share 39.95]
set grade_bus_budget [grade_share 50.07]

# The resets' wire to their first synchronizer stage and each clock-domain
# crossing are bounded to one clk_core period.
set grade_reset_bound $grade_period
set grade_crossing_bound $grade_period
