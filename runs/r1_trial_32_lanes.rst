r1: first full-size layout, 32 lanes
====================================

The first layout took the full design, with 32 lanes, all nine memories and
the whole feature bus, from synthesis to detailed routing. Synthesis at SS
gave 71,847 cells, of which 21,436 are registers. A second synthesis with
``LANES`` = 16 gave 63,256 cells, and the specification's rule (the lane count
nearest the planned 50,000 cells) chose 16. The key banks (8,192 registers at
either lane count) and their byte selectors are why both counts lie above
the plan. The synthesis log line::

   Note: [FLOW-040] 71847 cells, 21436 of them registers, area 22329.4; the
   clock of 889 ps is met with 3 ps to spare, by an estimate of the layout

Timing closed at every stage, but the router left 2,779 violations, all cut
spacing on ``VSS`` at V8::

   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (4.1290, 1.1000) - (4.1440, 1.1530) on Layer V8

The grid generator had laid the M8 straps across the rails of both nets, and
the via stacks of one net landed next to the other net's stacks. The flow now
draws each M8 strap itself, centred on a rail of its own net and stopped at
the macro halos, which removed the violations in the next run.

========================  =========  =========
figure                    r1         r2
========================  =========  =========
lanes                     32         16
cells after routing       84,340     75,992
router violations         2,779      0
setup WNS after routing   +35.1 ps   +19.0 ps
========================  =========  =========
