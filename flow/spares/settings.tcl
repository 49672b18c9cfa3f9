# Spare cells for metal-only changes

# One cluster every 25 um, and twice as many over the units that release
# 1.1's change touched. No logic cell may lie farther than 30 um from a
# cluster.
set spare_pitch 25.0
set spare_dense_units {u_cfg_port.* u_regs.* u_engine.u_sequencer.*}
set spare_reach 30.0

# Role, master and tie level of each gate. LVT, because a claim cannot change
# a threshold voltage and lands most often on a near-critical path. The x1
# and x2 cells are the smallest that the flow may use (the xp cells crowd M1).
# Tie levels leave every output at a defined value.
set spare_gates {
  inv0  INVx2_ASAP7_75t_L   hi
  inv1  INVx2_ASAP7_75t_L   hi
  buf0  BUFx2_ASAP7_75t_L   lo
  buf1  BUFx2_ASAP7_75t_L   lo
  nand0 NAND2x1_ASAP7_75t_L hi
  nand1 NAND2x1_ASAP7_75t_L hi
  nor0  NOR2x1_ASAP7_75t_L  lo
  nor1  NOR2x1_ASAP7_75t_L  lo
  aoi22 AOI22x1_ASAP7_75t_L hi
  oai22 OAI22x1_ASAP7_75t_L lo
  xor   XOR2x2_ASAP7_75t_L  hi
}

# The flop is the design's own register cell, RVT like 98% of them
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L

# An endpoint of the filled design may lose at most 2 ps. A leaf takes a spare flop
# only if its sinks keep the hold margin with that much to spare.
set spare_loss_limit 2.0
set spare_leaf_hold_floor [expr {$hold_margin + $spare_loss_limit}]

# A spare flop's clock branch should stay within about 10 um. Farther out
# the flop takes a clock buffer of its own, whose delay at SS with the long
# wire is about 20 ps. A scan hop whose cut net also carries function is
# taken only where no other is left: routed again, such a net cost more than
# the coupling of a long scan wire. A hop of scan wiring alone is taken
# within 20 um of its driver and 40 um of the next flop, for the slew limit.
set spare_leaf_reach 10.0
set spare_branches 1
set spare_hop_reach 20.0
set spare_buffer_delay 20.0
set spare_shared_hop_penalty 1000.0
