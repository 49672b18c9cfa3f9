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
``clk_core`` insertion delay                 172 to 276  106 to 164
``clk_cfg`` insertion delay                  46 to 56    29 to 36
``clk_core`` mean arrival at its flip-flops  225.0       137.3
``clk_cfg`` mean arrival at its flip-flops   50.5        32.4
clock to ``gth_req_valid``, 5 fF             600.8       307.4
setup of ``vox_valid``                       182.2       71.2
hold of ``vox_valid``                        151.8       92.7
shift: clock to ``scan_out[0]``, 5 fF        477.7       257.9
shift: setup of ``scan_in[0]``               55.7        -4.9
shift: hold of ``scan_in[0]``                48.4        55.9
shift: clock to ``scan_out[16]``, 5 fF       238.6       119.8
shift: setup of ``scan_in[16]``              46.6        14.0
shift: hold of ``scan_in[16]``               4.3         14.2
``scan_en`` settled at every pin             1876        951
``test_mode`` settled at every pin           800         420
``clk_core`` minimum period, internal paths  879.1       539.2
worst setup slack                            9.7         201.6
worst hold slack                             23.7        7.9
worst setup slack at sign-off                6.0         201.9
worst hold slack at sign-off                 23.7        7.9
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_recovery/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 888.8 ps, TT      93.2 mW
drop on VDD at the block's M9 pins  1.00 % (7.0 mV)
left for the top on VDD             1.50 % (10.5 mV)
rise on VSS at the block's M9 pins  1.56 % (10.9 mV)
left for the top on VSS             0.94 % (6.6 mV)
==================================  ================

From ``build/signoff/grus_swa_recovery/report.json``,
a sign-off run of this layout (verdict PASS).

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

========  ====  ==============  ===============  =====  =====  ============================
model     arcs  tables moved    clock to output  setup  hold   largest move
========  ====  ==============  ===============  =====  =====  ============================
func SS   3564  10453 of 10700  +33.9            +33.4  -22.6  +195.6, ``fbus_n_data[286]``
func FF   3564  10531 of 10700  +10.4            +12.5  -8.5   -101.4, ``scan_out[15]``
shift SS  3560  10445 of 10692  +33.9            +33.5  -22.6  +195.6, ``fbus_n_data[286]``
shift FF  3560  10523 of 10692  +10.4            +12.6  -8.5   -101.4, ``scan_out[15]``
========  ====  ==============  ===============  =====  =====  ============================

The pins that moved most, each by its largest table:

========  ====================  =================================  ===============  =====  =====  ======
model     pin                   arc                                table            1.1    1.2    move
========  ====================  =================================  ===============  =====  =====  ======
func SS   ``fbus_n_data[286]``  setup from ``clk_core``            fall_constraint  -49.7  145.9  +195.6
func SS   ``scan_out[15]``      clock to output from ``clk_core``  cell_rise        623.3  434.8  -188.6
func SS   ``fbus_n_data[305]``  setup from ``clk_core``            fall_constraint  -33.3  146.0  +179.3
func FF   ``scan_out[15]``      clock to output from ``clk_core``  cell_fall        350.7  249.3  -101.4
func FF   ``fbus_n_data[318]``  setup from ``clk_core``            rise_constraint  -34.8  41.0   +75.9
func FF   ``fbus_n_data[322]``  setup from ``clk_core``            rise_constraint  -21.8  52.0   +73.8
shift SS  ``fbus_n_data[286]``  setup from ``clk_core``            fall_constraint  -49.7  145.9  +195.6
shift SS  ``scan_out[15]``      clock to output from ``clk_core``  cell_rise        623.3  434.8  -188.6
shift SS  ``fbus_n_data[305]``  setup from ``clk_core``            fall_constraint  -33.3  146.0  +179.3
shift FF  ``scan_out[15]``      clock to output from ``clk_core``  cell_fall        350.7  249.3  -101.4
shift FF  ``fbus_n_data[318]``  setup from ``clk_core``            rise_constraint  -34.8  41.0   +75.9
shift FF  ``fbus_n_data[322]``  setup from ``clk_core``            rise_constraint  -21.8  52.0   +73.8
========  ====================  =================================  ===============  =====  =====  ======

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
SS      219.4    225.0    +5.6      yes
FF      134.5    137.3    +2.8      yes
======  =======  =======  ========  ============
