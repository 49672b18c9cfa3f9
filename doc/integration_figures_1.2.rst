.. Written by flow/handoff_figures.py in make handoff, from build/recovery/13_fill.odb,
   build/recovery/12_route_repair.spef and build/recovery/scan_chains_ordered.txt.
   The last section is flow/handoff_release_compare.py's, from both releases' views.
   The next run of make handoff writes it again.

Timing
~~~~~~

Figures in ps, from the routed design with the flow's parasitics, in one
layout session a corner. The rows down to ``test_mode`` are those of the
hand-off constraints without ``set_driving_cell``, and the read-back check
holds the models to them within 2 ps. The period and slack rows are those
of the sign-off constraints in functional mode.

===========================================  ==========  ==========
figure, in ps                                SS          FF
===========================================  ==========  ==========
``clk_core`` insertion delay                 185 to 285  112 to 171
``clk_cfg`` insertion delay                  46 to 56    29 to 36
``clk_core`` mean arrival at its flip-flops  225.1       137.8
``clk_cfg`` mean arrival at its flip-flops   50.6        32.5
clock to ``gth_req_valid``, 5 fF             618.5       320.6
setup of ``vox_valid``                       155.8       60.3
hold of ``vox_valid``                        149.5       92.3
shift: clock to ``scan_out[0]``, 5 fF        475.8       259.2
shift: setup of ``scan_in[0]``               -33.8       -37.1
shift: hold of ``scan_in[0]``                126.5       85.1
shift: clock to ``scan_out[16]``, 5 fF       238.8       119.5
shift: setup of ``scan_in[16]``              44.4        13.1
shift: hold of ``scan_in[16]``               6.0         15.0
``scan_en`` settled at every pin             1823        923
``test_mode`` settled at every pin           839         444
``clk_core`` minimum period, internal paths  877.4       522.8
worst setup slack                            11.4        203.8
worst hold slack                             30.2        8.0
worst setup slack at sign-off                13.1        207.7
worst hold slack at sign-off                 30.4        8.1
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_recovery/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 888.8 ps, TT      93.9 mW
drop on VDD at the block's M9 pins  0.91 % (6.4 mV)
left for the top on VDD             1.59 % (11.1 mV)
rise on VSS at the block's M9 pins  1.45 % (10.1 mV)
left for the top on VSS             1.05 % (7.4 mV)
==================================  ================

From ``build/signoff/grus_swa_recovery/report.json``,
a sign-off run of this layout (verdict OPEN).

Scan chains
~~~~~~~~~~~

=====  ============  ===============  ================  ==========  ===========
chain  clock         input            output            flip-flops  pattern out
=====  ============  ===============  ================  ==========  ===========
0      ``clk_core``  ``scan_in[0]``   ``scan_out[0]``   1216        true
1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   1217        inverted
2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   1216        true
3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   1217        inverted
4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   1216        true
5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   1217        inverted
6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   1216        true
7      ``clk_core``  ``scan_in[7]``   ``scan_out[7]``   1217        inverted
8      ``clk_core``  ``scan_in[8]``   ``scan_out[8]``   1216        true
9      ``clk_core``  ``scan_in[9]``   ``scan_out[9]``   1217        inverted
10     ``clk_core``  ``scan_in[10]``  ``scan_out[10]``  1216        true
11     ``clk_core``  ``scan_in[11]``  ``scan_out[11]``  1217        inverted
12     ``clk_core``  ``scan_in[12]``  ``scan_out[12]``  1216        true
13     ``clk_core``  ``scan_in[13]``  ``scan_out[13]``  1217        inverted
14     ``clk_core``  ``scan_in[14]``  ``scan_out[14]``  1216        true
15     ``clk_core``  ``scan_in[15]``  ``scan_out[15]``  1217        inverted
16     ``clk_cfg``   ``scan_in[16]``  ``scan_out[16]``  79          inverted
=====  ============  ===============  ================  ==========  ===========

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1827 pins of the abstract are release 1.1's in name, direction, use,
layer and shape, in the same order along every edge, and the block is
184.464 by 221.4 um in both releases.

Each table of the models is read in its middle, at release 1.1's index
point, and release 1.2's value is taken at the same point. Moves are
release 1.2 less release 1.1, in ps, and the medians are over every
table of the kind, early and late arcs together. The full lists, sorted
by the size of the move, stay in the work folder (``release_arcs_*.txt``).

========  ====  ==============  ===============  =====  ====  ========================
model     arcs  tables moved    clock to output  setup  hold  largest move
========  ====  ==============  ===============  =====  ====  ========================
func SS   3564  10441 of 10700  +32.2            -4.1   +7.2  -199.7, ``scan_out[15]``
func FF   3564  10529 of 10700  +10.9            -1.2   +3.0  -106.6, ``scan_out[15]``
shift SS  3560  10433 of 10692  +32.2            -4.1   +7.2  -199.7, ``scan_out[15]``
shift FF  3560  10521 of 10692  +10.9            -1.2   +3.0  -106.6, ``scan_out[15]``
========  ====  ==============  ===============  =====  ====  ========================

The pins that moved most, each by its largest table:

========  =================  =======================================  =========  =====  =====  ======
model     pin                arc                                      table      1.1    1.2    move
========  =================  =======================================  =========  =====  =====  ======
func SS   ``scan_out[15]``   clock to output from ``clk_core``        cell_rise  623.3  423.6  -199.7
func SS   ``gth_req_valid``  clock to output early from ``clk_core``  cell_rise  412.1  576.9  +164.9
func SS   ``scan_out[13]``   clock to output from ``clk_core``        cell_rise  580.9  416.1  -164.8
func FF   ``scan_out[15]``   clock to output from ``clk_core``        cell_fall  350.7  244.1  -106.6
func FF   ``gth_req_valid``  clock to output early from ``clk_core``  cell_rise  244.2  319.1  +74.9
func FF   ``scan_out[13]``   clock to output from ``clk_core``        cell_rise  319.6  245.7  -74.0
shift SS  ``scan_out[15]``   clock to output from ``clk_core``        cell_rise  623.3  423.6  -199.7
shift SS  ``gth_req_valid``  clock to output early from ``clk_core``  cell_rise  412.1  576.9  +164.9
shift SS  ``scan_out[13]``   clock to output from ``clk_core``        cell_rise  580.9  416.1  -164.8
shift FF  ``scan_out[15]``   clock to output from ``clk_core``        cell_fall  350.7  244.1  -106.6
shift FF  ``gth_req_valid``  clock to output early from ``clk_core``  cell_rise  244.2  319.1  +74.9
shift FF  ``scan_out[13]``   clock to output from ``clk_core``        cell_rise  319.6  245.7  -74.0
========  =================  =======================================  =========  =====  =====  ======

The chains hold the same 19543 flip-flops as in release 1.1,
11606 of them in another chain than before.
5 chains changed their length, and 4 of them their pattern-out
polarity:

=====  =================  =================  ==================  ==================
chain  flip-flops in 1.1  flip-flops in 1.2  pattern out in 1.1  pattern out in 1.2
=====  =================  =================  ==================  ==================
1      1216               1217               true                inverted
5      1216               1217               true                inverted
9      1216               1217               true                inverted
13     1216               1217               true                inverted
14     1220               1216               true                true
=====  =================  =================  ==================  ==================

The mean ``clk_core`` arrival at the flip-flops, from which the port budgets
count, in functional mode:

======  =======  =======  ========  ============
corner  1.1, ps  1.2, ps  move, ps  within 10 ps
======  =======  =======  ========  ============
SS      219.4    225.1    +5.7      yes
FF      134.5    137.8    +3.3      yes
======  =======  =======  ========  ============
