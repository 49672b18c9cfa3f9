Change requests
===============

This folder holds change requests on the frozen design, one set of files each,
named after the request. None has been made yet.

A request is a Tcl file of edits on the filled database (cells sized, added or
rewired), which ``make eco FINAL_STAGE=14_eco ECO_SCRIPT=eco/NAME.tcl``
applies to ``13_fill``. The ECO stage then repairs setup, hold, slew and
capacitance on the extracted wires, legalizes the touched cells, routes their
nets again, and fails on any electrical miss or negative hold. An RTL or test
change goes beside it as a patch that make applies to a copy, so that the
frozen RTL and scripts still rebuild the frozen database. Each request has
its own sign-off configuration in ``signoff/`` that includes the same locked
limits and adds a ``[frozen]`` table and the request's own targets.

The stage was last tried on a copy of the r7 database with a one-line edit
(one delay cell resized). It rerouted 4,359 nets, mostly those of about
2,180 delay cells that hold repair adds on the extracted wires to reach its
5 ps margin, and ended with no electrical miss, hold at +8.2 ps and setup at
+14.1 ps in the flow's own timing.
