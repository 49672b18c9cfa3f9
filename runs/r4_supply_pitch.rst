r4 and r5: denser supply straps, second sign-off run, slew ECO
==============================================================

r4 is r3 with the fixes that r3's sign-off run called for: the M9 straps at
8.64 um per net instead of 12.96 (21 pin shapes per net instead of 15), chain
16's scan ports timed on ``clk_cfg``, and the structure items listed with
their reasons. The layout routed with no overflow and no violation, though
121 gcell edges now use part of the routing reserve (39 in r3), because the
extra via stacks take tracks on M3 to M7.

The whole sign-off run passed every check but one:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold20876/Y 0.4469 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold20876/Y 0.4469 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9;
           VSS over its 21 pin shapes on M9

The drop fell from 2.92% to 0.91% on VDD (6.4 mV) and 1.40% on VSS (9.8 mV).

The slew miss is one HB hold cell that hold repair placed on a long net after
the flow's last slew repair. It was fixed by ECO on r4's routed database
(r5): ``eco/repair_slew.tcl`` runs slew and capacitance repair, which resized
that one cell, and the ECO stage then repairs hold to the flow's 5 ps margin
(2,121 more HB cells, where the extracted wires left endpoints under the
margin) and routes the 4,266 touched nets again, with no violation. A
sign-off run of electrical, slack, routing, parasitics and clocks on r5
passed all five.

=====================  ===========  ===========  ===========
figure                 r3           r4           r5
=====================  ===========  ===========  ===========
IR drop, VDD           2.92 %       0.91 %       not run
slew pins over limit   0            1            0
setup slack at SS      +20.5 ps     see below    +22.0 ps
hold slack, worst      +4.8 ps      see below    +8.2 ps
=====================  ===========  ===========  ===========

Not run on r5: the whole sign-off run (power, drop, DRC, LVS, gate
simulation and the rest), so the electrical rows stay in
``signoff/pending`` until it is. r5's slack figures are the flow's own.
