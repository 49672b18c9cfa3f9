.. Written by flow/handoff_figures.py in make handoff, from build/grade/13_fill.odb,
   build/grade/12_route_repair.spef and build/grade/scan_chains_ordered.txt.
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
``clk_core`` insertion delay                 160 to 270  100 to 169
``clk_cfg`` insertion delay                  49 to 60    32 to 39
``clk_core`` mean arrival at its flip-flops  225.0       138.0
``clk_cfg`` mean arrival at its flip-flops   54.3        35.4
clock to ``gth_req_valid``, 5 fF             445.7       250.4
setup of ``vox_valid``                       177.3       63.8
hold of ``vox_valid``                        140.8       93.2
shift: clock to ``scan_out[0]``, 5 fF        445.6       253.1
shift: setup of ``scan_in[0]``               21.4        -26.8
shift: hold of ``scan_in[0]``                86.7        80.8
shift: clock to ``scan_out[16]``, 5 fF       289.2       146.5
shift: setup of ``scan_in[16]``              56.8        17.6
shift: hold of ``scan_in[16]``               -1.8        12.1
``scan_en`` settled at every pin             2047        1036
``test_mode`` settled at every pin           1042        520
``clk_core`` minimum period, internal paths  827.5       528.7
worst setup slack                            5.8         180.8
worst hold slack                             25.1        6.5
worst setup slack at sign-off                11.8        178.0
worst hold slack at sign-off                 24.9        6.4
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_1200/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 833.3 ps, TT      98.4 mW
drop on VDD at the block's M9 pins  0.94 % (6.6 mV)
left for the top on VDD             1.56 % (10.9 mV)
rise on VSS at the block's M9 pins  1.51 % (10.6 mV)
left for the top on VSS             0.99 % (6.9 mV)
==================================  ================

From ``build/signoff/grus_swa_1200/report.json``,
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

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs ``clk_core`` at 833.3 ps, and release 1.2 at 888.8 ps.

The 1827 pins of the abstract are release 1.2's in name, direction, use,
layer and shape, in the same order along every edge, and the block is
184.464 by 221.4 um in both releases.

Each table of the models is read in its middle, at release 1.2's index
point, and release 1.3's value is taken at the same point. Moves are
release 1.3 less release 1.2, in ps, and the medians are over every
table of the kind, early and late arcs together. The full lists, sorted
by the size of the move, stay in the work folder (``release_arcs_*.txt``).

========  ====  ==============  ===============  =====  =====  ============================
model     arcs  tables moved    clock to output  setup  hold   largest move
========  ====  ==============  ===============  =====  =====  ============================
func SS   3564  10346 of 10700  -24.2            -46.8  +37.2  -235.4, ``fbus_n_data[286]``
func FF   3564  10417 of 10700  -6.1             -18.5  +14.5  -87.3, ``fbus_n_data[286]``
shift SS  3560  10338 of 10692  -24.2            -47.0  +37.2  -235.4, ``fbus_n_data[286]``
shift FF  3560  10409 of 10692  -6.1             -18.6  +14.5  -87.3, ``fbus_n_data[286]``
========  ====  ==============  ===============  =====  =====  ============================

The pins that moved most, each by its largest table:

========  ====================  =======================  ===============  =====  =====  ======
model     pin                   arc                      table            1.2    1.3    move
========  ====================  =======================  ===============  =====  =====  ======
func SS   ``fbus_n_data[286]``  setup from ``clk_core``  fall_constraint  145.9  -89.5  -235.4
func SS   ``fbus_n_data[157]``  setup from ``clk_core``  rise_constraint  147.1  -69.2  -216.2
func SS   ``fbus_n_data[275]``  setup from ``clk_core``  rise_constraint  146.7  -64.5  -211.1
func FF   ``fbus_n_data[286]``  setup from ``clk_core``  rise_constraint  37.1   -50.2  -87.3
func FF   ``fbus_n_data[157]``  setup from ``clk_core``  rise_constraint  41.1   -45.4  -86.5
func FF   ``fbus_n_data[202]``  setup from ``clk_core``  rise_constraint  40.6   -40.7  -81.3
shift SS  ``fbus_n_data[286]``  setup from ``clk_core``  fall_constraint  145.9  -89.5  -235.4
shift SS  ``fbus_n_data[157]``  setup from ``clk_core``  rise_constraint  147.1  -69.2  -216.2
shift SS  ``fbus_n_data[275]``  setup from ``clk_core``  rise_constraint  146.7  -64.5  -211.1
shift FF  ``fbus_n_data[286]``  setup from ``clk_core``  rise_constraint  37.1   -50.2  -87.3
shift FF  ``fbus_n_data[157]``  setup from ``clk_core``  rise_constraint  41.1   -45.4  -86.5
shift FF  ``fbus_n_data[202]``  setup from ``clk_core``  rise_constraint  40.6   -40.7  -81.3
========  ====================  =======================  ===============  =====  =====  ======

The chains hold the same 19543 flip-flops as in release 1.2,
12175 of them in another chain than before.
Every chain keeps its length and pattern-out polarity of release 1.2.

The mean ``clk_core`` arrival at the flip-flops, from which the port budgets
count, in functional mode:

======  =======  =======  ========  ============
corner  1.2, ps  1.3, ps  move, ps  within 10 ps
======  =======  =======  ========  ============
SS      225.0    225.0    +0.0      yes
FF      137.3    138.0    +0.7      yes
======  =======  =======  ========  ============
