.. Written by flow/handoff_figures.py in make handoff, from build/irq_enable/14_eco.odb,
   build/irq_enable/14_eco.spef and build/irq_enable/scan_chains.txt.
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
``clk_core`` insertion delay                 189 to 263  116 to 159
``clk_cfg`` insertion delay                  49 to 60    31 to 40
``clk_core`` mean arrival at its flip-flops  219.4       134.5
``clk_cfg`` mean arrival at its flip-flops   54.4        35.6
clock to ``gth_req_valid``, 5 fF             446.2       243.1
setup of ``vox_valid``                       182.1       71.3
hold of ``vox_valid``                        135.4       83.6
shift: clock to ``scan_out[0]``, 5 fF        523.3       284.8
shift: setup of ``scan_in[0]``               31.4        -17.1
shift: hold of ``scan_in[0]``                71.3        67.7
shift: clock to ``scan_out[16]``, 5 fF       302.1       153.6
shift: setup of ``scan_in[16]``              48.8        13.1
shift: hold of ``scan_in[16]``               4.6         15.3
``scan_en`` settled at every pin             1966        967
``test_mode`` settled at every pin           948         476
``clk_core`` minimum period, internal paths  874.6       534.4
worst setup slack                            14.2        194.5
worst hold slack                             18.8        6.4
worst setup slack at sign-off                19.7        190.3
worst hold slack at sign-off                 18.9        4.7
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_irq_enable/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 888.8 ps, TT      94.8 mW
drop on VDD at the block's M9 pins  0.91 % (6.4 mV)
left for the top on VDD             1.59 % (11.1 mV)
rise on VSS at the block's M9 pins  1.41 % (9.9 mV)
left for the top on VSS             1.09 % (7.6 mV)
==================================  ================

From ``build/signoff/grus_swa_irq_enable/report.json``,
a sign-off run of this layout (verdict PASS).

Scan chains
~~~~~~~~~~~

=====  ============  ===============  ================  ==========  ===========
chain  clock         input            output            flip-flops  pattern out
=====  ============  ===============  ================  ==========  ===========
0      ``clk_core``  ``scan_in[0]``   ``scan_out[0]``   1216        true
1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   1216        true
2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   1216        true
3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   1217        inverted
4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   1216        true
5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   1216        true
6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   1216        true
7      ``clk_core``  ``scan_in[7]``   ``scan_out[7]``   1217        inverted
8      ``clk_core``  ``scan_in[8]``   ``scan_out[8]``   1216        true
9      ``clk_core``  ``scan_in[9]``   ``scan_out[9]``   1216        true
10     ``clk_core``  ``scan_in[10]``  ``scan_out[10]``  1216        true
11     ``clk_core``  ``scan_in[11]``  ``scan_out[11]``  1217        inverted
12     ``clk_core``  ``scan_in[12]``  ``scan_out[12]``  1216        true
13     ``clk_core``  ``scan_in[13]``  ``scan_out[13]``  1216        true
14     ``clk_core``  ``scan_in[14]``  ``scan_out[14]``  1220        true
15     ``clk_core``  ``scan_in[15]``  ``scan_out[15]``  1217        inverted
16     ``clk_cfg``   ``scan_in[16]``  ``scan_out[16]``  79          inverted
=====  ============  ===============  ================  ==========  ===========
