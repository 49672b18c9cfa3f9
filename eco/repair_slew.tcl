# Slew repair on the routed design. Hold repair put delay cells on a few long
# nets after the last slew repair, and one of them (an HB cell in r4) drove
# its net at 447 ps against the 320 ps limit at SS.
repair_design -slew_margin 10 -cap_margin 10
