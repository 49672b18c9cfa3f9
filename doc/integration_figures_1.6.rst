.. Written by flow/handoff_figures.py in make handoff, from build/flow/16_clock_leaves.odb,
   build/flow/16_clock_leaves.spef and build/flow/scan_chains_final.txt.
   The spare cells are scripts/spares.py's table, build/handoff_work/1.6/spares.tsv.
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
``clk_core`` insertion delay                 174 to 305  102 to 179
``clk_cfg`` insertion delay                  45 to 56    30 to 37
``clk_core`` mean arrival at its flip-flops  231.4       139.8
``clk_cfg`` mean arrival at its flip-flops   50.3        33.2
clock to ``gth_req_valid``, 5 fF             640.5       327.6
setup of ``vox_valid``                       218.5       83.1
hold of ``vox_valid``                        120.8       91.9
shift: clock to ``scan_out[0]``, 5 fF        426.9       238.6
shift: setup of ``scan_in[0]``               -32.1       -38.8
shift: hold of ``scan_in[0]``                123.0       89.0
shift: clock to ``scan_out[16]``, 5 fF       198.7       113.5
shift: setup of ``scan_in[16]``              51.1        14.5
shift: hold of ``scan_in[16]``               2.4         14.5
``scan_en`` settled at every pin             1578        789
``test_mode`` settled at every pin           857         459
``clk_core`` minimum period, internal paths  884.4       522.8
worst setup slack                            4.4         193.0
worst hold slack                             22.3        5.8
worst setup slack at sign-off                0.3         193.5
worst hold slack at sign-off                 22.5        6.0
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_cfg_ack/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 888.8 ps, TT      93.5 mW
drop on VDD at the block's M9 pins  0.91 % (6.4 mV)
left for the top on VDD             1.59 % (11.1 mV)
rise on VSS at the block's M9 pins  1.72 % (12.0 mV)
left for the top on VSS             0.78 % (5.4 mV)
==================================  ================

From ``build/signoff/grus_swa_cfg_ack/report.json``,
a sign-off run of this layout (verdict PASS).

Scan chains
~~~~~~~~~~~

=====  ============  ===============  ================  ==========  ===========
chain  clock         input            output            flip-flops  pattern out
=====  ============  ===============  ================  ==========  ===========
0      ``clk_core``  ``scan_in[0]``   ``scan_out[0]``   1219        inverted
1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   1220        true
2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   1222        true
3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   1223        inverted
4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   1219        inverted
5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   1219        inverted
6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   1217        inverted
7      ``clk_core``  ``scan_in[7]``   ``scan_out[7]``   1220        true
8      ``clk_core``  ``scan_in[8]``   ``scan_out[8]``   1219        inverted
9      ``clk_core``  ``scan_in[9]``   ``scan_out[9]``   1226        true
10     ``clk_core``  ``scan_in[10]``  ``scan_out[10]``  1217        inverted
11     ``clk_core``  ``scan_in[11]``  ``scan_out[11]``  1221        inverted
12     ``clk_core``  ``scan_in[12]``  ``scan_out[12]``  1220        true
13     ``clk_core``  ``scan_in[13]``  ``scan_out[13]``  1220        true
14     ``clk_core``  ``scan_in[14]``  ``scan_out[14]``  1229        inverted
15     ``clk_core``  ``scan_in[15]``  ``scan_out[15]``  1230        true
16     ``clk_cfg``   ``scan_in[16]``  ``scan_out[16]``  81          inverted
=====  ============  ===============  ================  ==========  ===========

Spare cells
~~~~~~~~~~~

The block holds 1078 spare cells in 77 clusters, tie cells included:

=========  =======================  ======
function   cell                     spares
=========  =======================  ======
inverter   ``INVx2_ASAP7_75t_L``    154
buffer     ``BUFx2_ASAP7_75t_L``    154
nand2      ``NAND2x1_ASAP7_75t_L``  154
nor2       ``NOR2x1_ASAP7_75t_L``   154
aoi22      ``AOI22x1_ASAP7_75t_L``  77
oai22      ``OAI22x1_ASAP7_75t_L``  77
xor2       ``XOR2x2_ASAP7_75t_L``   77
scan flop  ``SDFHx1_ASAP7_75t_R``   77
tie high   ``TIEHIx1_ASAP7_75t_L``  77
tie low    ``TIELOx1_ASAP7_75t_L``  77
=========  =======================  ======

Each of the 77 spare flops is clocked and sits in a scan chain (1 on ``clk_cfg``, 76 on ``clk_core``).
Their clock arrival lies from -15.1 to +56.5 ps at SS and -8.0 to +26.4 ps at FF
off the mean arrival at the port registers of their clock.

Every spare, with the tie net of each gate and the leaf, chain position
and arrival offset of each flop (positions in um, offsets in ps):

===================  ===================  =========  =============  =======  =======  ================  ========  ========================  =====  ========  ==============  ==============
instance             cell                 function   cluster        x (um)   y (um)   tie net           clock     leaf                      chain  position  SS offset (ps)  FF offset (ps)
===================  ===================  =========  =============  =======  =======  ================  ========  ========================  =====  ========  ==============  ==============
spare_x00_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y00  13.122   12.690   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y00  14.634   12.960   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y00  12.420   14.040   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y00  14.580   14.040   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y00  13.230   12.960   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y00  14.256   14.040   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y00  13.176   12.150   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y00  12.744   14.310   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y00  12.204   12.960   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y00  13.932   14.310   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y00  14.526   13.230   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y00  13.770   16.200   spare_x00_y00_lo  clk_core  clknet_leaf_250_clk_core  0      976       -13.6           -4.6
spare_x00_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y00  13.500   13.230   spare_x00_y00_hi  -         -                         -      -         -               -
spare_x00_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y00  13.878   13.770   spare_x00_y00_lo  -         -                         -      -         -               -
spare_x00_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y02  13.068   38.070   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y02  14.202   38.340   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y02  13.824   38.070   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y02  14.040   38.610   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y02  12.960   38.340   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y02  13.878   38.340   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y02  13.500   37.800   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y02  13.392   39.150   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y02  13.500   38.610   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y02  13.284   38.070   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y02  13.284   38.340   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y02  12.960   38.880   spare_x00_y02_lo  clk_core  clknet_leaf_103_clk_core  0      555       -5.8            -3.4
spare_x00_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y02  13.500   37.530   spare_x00_y02_hi  -         -                         -      -         -               -
spare_x00_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y02  13.716   39.150   spare_x00_y02_lo  -         -                         -      -         -               -
spare_x00_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y04  13.662   64.260   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y04  12.582   64.260   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y04  14.580   63.990   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y04  14.310   64.260   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y04  13.500   63.990   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y04  13.500   62.370   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y04  12.798   64.260   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y04  13.338   61.830   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y04  12.798   63.450   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y04  14.040   63.990   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y04  13.014   63.180   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y04  13.608   63.180   spare_x00_y04_lo  clk_core  clknet_leaf_130_clk_core  1      291       -5.9            -4.1
spare_x00_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y04  13.824   62.370   spare_x00_y04_hi  -         -                         -      -         -               -
spare_x00_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y04  14.958   63.180   spare_x00_y04_lo  -         -                         -      -         -               -
spare_x00_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y06  37.746   88.290   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y06  36.828   86.940   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y06  36.828   89.100   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y06  37.152   88.830   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y06  36.828   88.830   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y06  37.422   88.290   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y06  36.828   87.210   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y06  37.368   88.560   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y06  36.828   88.560   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y06  36.828   87.480   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y06  36.828   88.290   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y06  36.828   88.020   spare_x00_y06_lo  clk_core  clknet_leaf_135_clk_core  2      137       +34.5           +14.7
spare_x00_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y06  37.368   87.480   spare_x00_y06_hi  -         -                         -      -         -               -
spare_x00_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y06  37.152   87.210   spare_x00_y06_lo  -         -                         -      -         -               -
spare_x00_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y08  37.908   113.940  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y08  38.394   113.130  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y08  37.746   114.480  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y08  38.178   114.210  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y08  37.638   112.590  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y08  37.422   114.480  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y08  37.584   113.130  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y08  37.044   111.780  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y08  37.368   113.940  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y08  37.638   114.210  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y08  37.044   112.590  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y08  37.098   119.340  spare_x00_y08_lo  clk_core  clknet_leaf_55_clk_core   2      689       +38.0           +15.1
spare_x00_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y08  37.044   115.020  spare_x00_y08_hi  -         -                         -      -         -               -
spare_x00_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y08  37.962   112.590  spare_x00_y08_lo  -         -                         -      -         -               -
spare_x00_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y10  37.098   139.320  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y10  38.124   138.780  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y10  37.098   139.590  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y10  37.530   139.320  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y10  36.828   138.780  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y10  36.828   139.050  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y10  37.692   138.510  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y10  37.800   138.240  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y10  37.584   138.780  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y10  37.638   137.970  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y10  36.828   138.510  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y10  36.828   135.540  spare_x00_y10_lo  clk_core  clknet_leaf_52_clk_core   2      890       +44.1           +17.4
spare_x00_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y10  37.206   138.240  spare_x00_y10_hi  -         -                         -      -         -               -
spare_x00_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y10  37.314   137.970  spare_x00_y10_lo  -         -                         -      -         -               -
spare_x00_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y12  37.314   162.810  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y12  37.962   163.350  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y12  37.530   165.240  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y12  37.422   162.270  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y12  37.314   163.080  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y12  37.638   163.350  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y12  37.638   163.080  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y12  37.098   162.270  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y12  37.098   163.350  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y12  37.368   163.620  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y12  37.476   163.890  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y12  37.098   155.520  spare_x00_y12_lo  clk_core  clknet_leaf_51_clk_core   3      828       +49.5           +20.3
spare_x00_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y12  36.828   163.890  spare_x00_y12_hi  -         -                         -      -         -               -
spare_x00_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y12  37.530   164.160  spare_x00_y12_lo  -         -                         -      -         -               -
spare_x00_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y14  38.340   188.190  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y14  38.178   190.080  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y14  37.854   187.110  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y14  37.962   186.570  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y14  37.800   189.000  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y14  37.746   189.270  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y14  37.530   187.110  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y14  37.530   190.080  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y14  38.178   188.460  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y14  37.476   187.380  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y14  37.584   188.460  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y14  37.260   200.070  spare_x00_y14_lo  clk_core  clknet_leaf_232_clk_core  3      337       +56.5           +26.4
spare_x00_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y14  37.854   190.080  spare_x00_y14_hi  -         -                         -      -         -               -
spare_x00_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y14  38.232   186.570  spare_x00_y14_lo  -         -                         -      -         -               -
spare_x00_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x00_y16  37.800   213.030  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x00_y16  36.828   211.950  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x00_y16  36.828   212.760  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x00_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x00_y16  37.422   213.570  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x00_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y16  36.828   213.030  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x00_y16  37.476   213.030  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y16  36.828   212.220  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x00_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x00_y16  36.828   214.110  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x00_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x00_y16  36.828   212.490  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x00_y16  36.828   213.840  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x00_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x00_y16  36.828   213.570  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x00_y16  36.828   213.300  spare_x00_y16_lo  clk_core  clknet_leaf_227_clk_core  3      304       +53.5           +24.3
spare_x00_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x00_y16  37.368   212.490  spare_x00_y16_hi  -         -                         -      -         -               -
spare_x00_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x00_y16  37.152   212.220  spare_x00_y16_lo  -         -                         -      -         -               -
spare_x02_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y00  38.772   12.690   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y00  38.232   12.690   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y00  38.070   12.420   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y00  38.502   11.610   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y00  38.448   12.690   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y00  38.880   12.420   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y00  38.016   12.150   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y00  38.934   12.150   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y00  38.340   12.420   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y00  38.340   11.880   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y00  38.340   12.150   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y00  38.394   3.510    spare_x02_y00_lo  clk_core  clknet_leaf_267_clk_core  0      1172      -11.1           -3.4
spare_x02_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y00  38.556   12.960   spare_x02_y00_hi  -         -                         -      -         -               -
spare_x02_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y00  38.880   11.880   spare_x02_y00_lo  -         -                         -      -         -               -
spare_x02_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y02  33.912   44.010   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y02  34.668   44.010   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y02  34.992   45.090   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y02  33.480   45.090   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y02  34.668   45.090   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y02  33.750   45.090   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y02  34.668   44.280   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y02  33.804   45.360   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y02  34.128   44.280   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y02  34.128   44.010   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y02  34.074   45.090   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y02  28.242   50.760   spare_x02_y02_lo  clk_core  clknet_leaf_133_clk_core  1      979       -4.3            -1.3
spare_x02_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y02  33.642   44.280   spare_x02_y02_hi  -         -                         -      -         -               -
spare_x02_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y02  34.290   45.900   spare_x02_y02_lo  -         -                         -      -         -               -
spare_x02_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y04  39.798   63.450   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y04  38.718   64.530   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y04  37.368   63.180   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y04  38.988   62.640   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y04  39.474   63.450   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y04  38.394   64.530   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y04  39.420   63.180   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y04  37.638   63.990   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y04  38.232   62.910   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y04  37.746   63.720   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y04  38.286   63.720   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y04  37.638   62.640   spare_x02_y04_lo  clk_core  clknet_leaf_255_clk_core  1      308       -3.6            -0.7
spare_x02_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y04  38.880   63.720   spare_x02_y04_hi  -         -                         -      -         -               -
spare_x02_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y04  37.422   63.720   spare_x02_y04_lo  -         -                         -      -         -               -
spare_x02_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y06  38.718   88.020   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y06  38.448   87.750   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y06  38.016   88.290   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y06  38.448   89.100   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y06  38.394   88.020   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y06  38.826   88.290   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y06  37.962   88.560   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y06  38.880   88.560   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y06  38.286   88.290   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y06  38.286   88.830   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y06  38.286   88.560   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y06  37.530   87.480   spare_x02_y06_lo  clk_core  clknet_leaf_134_clk_core  2      1156      -4.4            -5.3
spare_x02_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y06  38.232   88.020   spare_x02_y06_hi  -         -                         -      -         -               -
spare_x02_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y06  38.826   88.830   spare_x02_y06_lo  -         -                         -      -         -               -
spare_x02_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y08  38.934   113.400  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y08  38.610   112.320  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y08  38.826   113.670  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y08  39.258   113.670  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y08  38.610   113.130  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y08  38.826   112.860  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y08  38.772   114.480  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y08  39.096   114.480  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y08  39.744   113.400  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y08  39.690   113.130  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y08  38.448   114.210  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y08  39.744   110.970  spare_x02_y08_lo  clk_core  clknet_leaf_53_clk_core   2      773       +5.0            -0.9
spare_x02_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y08  39.150   112.860  spare_x02_y08_hi  -         -                         -      -         -               -
spare_x02_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y08  39.528   113.670  spare_x02_y08_lo  -         -                         -      -         -               -
spare_x02_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y10  37.908   137.700  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y10  37.800   139.320  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y10  38.988   137.700  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y10  38.016   139.320  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y10  38.556   139.050  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y10  38.070   139.050  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y10  39.150   138.780  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y10  39.366   138.240  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y10  38.826   138.240  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y10  39.204   139.050  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y10  38.340   138.780  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y10  41.634   139.050  spare_x02_y10_lo  clk_core  clknet_leaf_27_clk_core   2      498       +8.1            +6.2
spare_x02_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y10  38.016   138.510  spare_x02_y10_hi  -         -                         -      -         -               -
spare_x02_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y10  38.124   138.240  spare_x02_y10_lo  -         -                         -      -         -               -
spare_x02_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y12  39.366   162.810  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y12  38.070   164.700  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y12  39.096   162.810  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y12  38.340   162.000  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y12  38.448   163.620  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y12  38.556   163.890  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y12  37.962   163.080  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y12  38.718   164.430  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y12  38.880   163.080  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y12  39.420   163.080  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y12  38.286   163.080  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y12  41.742   164.970  spare_x02_y12_lo  clk_core  clknet_leaf_36_clk_core   3      931       +8.5            +5.9
spare_x02_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y12  38.610   164.970  spare_x02_y12_hi  -         -                         -      -         -               -
spare_x02_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y12  39.582   162.810  spare_x02_y12_lo  -         -                         -      -         -               -
spare_x02_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y14  38.718   188.460  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y14  39.474   188.730  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y14  38.556   188.190  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y14  39.528   187.920  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y14  38.610   188.730  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y14  38.448   187.650  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y14  38.394   186.570  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y14  38.826   190.350  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y14  38.934   189.540  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y14  38.286   190.350  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y14  38.556   187.110  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y14  40.500   190.620  spare_x02_y14_lo  clk_core  clknet_leaf_40_clk_core   3      281       +9.7            +6.7
spare_x02_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y14  39.690   188.730  spare_x02_y14_hi  -         -                         -      -         -               -
spare_x02_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y14  38.394   190.080  spare_x02_y14_lo  -         -                         -      -         -               -
spare_x02_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x02_y16  38.016   213.030  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x02_y16  38.178   214.110  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x02_y16  37.692   213.570  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x02_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x02_y16  38.448   214.380  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x02_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y16  37.962   213.570  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x02_y16  38.880   213.570  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y16  38.556   214.110  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x02_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x02_y16  39.204   213.570  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x02_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x02_y16  38.502   213.840  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x02_y16  38.502   213.030  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x02_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x02_y16  38.286   213.570  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x02_y16  38.178   213.300  spare_x02_y16_lo  clk_core  clknet_leaf_42_clk_core   3      117       +11.5           +7.8
spare_x02_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x02_y16  39.042   213.840  spare_x02_y16_hi  -         -                         -      -         -               -
spare_x02_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x02_y16  38.502   212.490  spare_x02_y16_lo  -         -                         -      -         -               -
spare_x04_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y00  63.936   13.500   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y00  63.666   13.230   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y00  63.234   13.770   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y00  63.666   14.580   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y00  63.612   13.500   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y00  64.044   13.770   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y00  63.180   14.040   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y00  64.098   14.040   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y00  63.504   13.770   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y00  63.504   14.310   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y00  63.504   14.040   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y00  65.772   20.520   spare_x04_y00_lo  clk_core  clknet_leaf_259_clk_core  4      1143      -13.0           -5.5
spare_x04_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y00  63.450   13.500   spare_x04_y00_hi  -         -                         -      -         -               -
spare_x04_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y00  64.044   14.310   spare_x04_y00_lo  -         -                         -      -         -               -
spare_x04_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y02  63.450   37.530   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y02  63.828   37.800   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y02  63.882   38.070   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y02  62.694   38.340   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y02  63.450   38.610   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y02  63.288   38.340   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y02  63.126   38.880   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y02  62.964   38.070   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y02  63.288   37.800   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y02  64.044   38.340   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y02  63.288   38.070   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y02  67.608   37.530   spare_x04_y02_lo  clk_core  clknet_leaf_254_clk_core  4      176       -11.4           -4.5
spare_x04_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y02  62.964   38.880   spare_x04_y02_hi  -         -                         -      -         -               -
spare_x04_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y02  63.126   37.800   spare_x04_y02_lo  -         -                         -      -         -               -
spare_x04_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y04  64.152   64.260   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y04  64.746   63.720   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y04  62.478   63.990   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y04  63.018   64.530   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y04  63.288   62.910   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y04  63.990   63.180   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y04  63.396   62.100   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y04  63.072   62.370   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y04  63.288   64.530   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y04  63.612   64.260   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y04  63.126   63.990   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y04  64.584   67.230   spare_x04_y04_lo  clk_core  clknet_leaf_138_clk_core  4      255       -0.4            -3.6
spare_x04_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y04  63.828   64.530   spare_x04_y04_hi  -         -                         -      -         -               -
spare_x04_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y04  63.288   64.260   spare_x04_y04_lo  -         -                         -      -         -               -
spare_x04_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y06  66.690   86.130   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y06  67.176   86.400   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y06  65.286   86.940   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y06  65.556   87.210   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y06  65.826   87.210   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y06  65.934   87.480   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y06  66.960   87.210   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y06  65.826   86.130   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y06  66.150   86.130   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y06  65.556   86.940   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y06  66.150   87.210   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y06  72.144   82.080   spare_x04_y06_lo  clk_core  clknet_leaf_139_clk_core  5      10        -0.1            -3.8
spare_x04_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y06  65.772   87.480   spare_x04_y06_hi  -         -                         -      -         -               -
spare_x04_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y06  67.284   87.210   spare_x04_y06_lo  -         -                         -      -         -               -
spare_x04_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y08  64.584   114.480  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y08  63.450   112.590  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y08  63.828   115.020  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y08  63.126   114.480  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y08  63.234   114.210  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y08  63.396   114.480  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y08  64.260   114.480  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y08  63.666   112.590  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y08  63.720   114.480  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y08  63.720   114.750  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y08  63.558   114.210  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y08  69.282   117.450  spare_x04_y08_lo  clk_core  clknet_leaf_57_clk_core   5      842       -2.3            -2.3
spare_x04_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y08  64.098   115.020  spare_x04_y08_hi  -         -                         -      -         -               -
spare_x04_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y08  63.396   114.750  spare_x04_y08_lo  -         -                         -      -         -               -
spare_x04_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y10  63.882   137.700  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y10  62.910   137.970  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y10  63.288   139.320  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y10  63.882   139.320  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y10  63.558   139.320  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y10  62.910   138.240  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y10  63.126   137.970  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y10  63.990   137.970  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y10  63.450   137.970  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y10  63.288   139.050  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y10  63.396   138.780  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y10  69.012   142.020  spare_x04_y10_lo  clk_core  clknet_leaf_172_clk_core  6      134       +9.2            +1.7
spare_x04_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y10  63.990   138.780  spare_x04_y10_hi  -         -                         -      -         -               -
spare_x04_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y10  64.314   137.970  spare_x04_y10_lo  -         -                         -      -         -               -
spare_x04_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y12  63.450   162.540  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y12  63.072   164.430  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y12  62.802   162.810  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y12  63.828   164.430  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y12  63.234   163.620  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y12  63.072   162.810  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y12  64.098   163.890  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y12  63.936   164.160  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y12  63.396   164.160  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y12  63.288   164.430  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y12  63.504   163.890  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y12  63.072   165.780  spare_x04_y12_lo  clk_core  clknet_leaf_177_clk_core  7      205       +16.7           +7.7
spare_x04_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y12  64.422   163.890  spare_x04_y12_hi  -         -                         -      -         -               -
spare_x04_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y12  63.666   162.270  spare_x04_y12_lo  -         -                         -      -         -               -
spare_x04_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y14  64.422   188.730  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y14  62.694   187.920  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y14  63.018   188.730  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y14  63.288   189.540  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y14  63.396   187.650  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y14  64.314   188.460  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y14  62.910   187.920  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y14  63.072   187.650  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y14  63.234   187.920  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y14  63.882   188.730  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y14  63.288   188.730  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y14  63.720   187.650  spare_x04_y14_lo  clk_core  clknet_leaf_181_clk_core  7      694       +17.9           +9.0
spare_x04_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y14  63.990   189.270  spare_x04_y14_hi  -         -                         -      -         -               -
spare_x04_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y14  62.910   187.650  spare_x04_y14_lo  -         -                         -      -         -               -
spare_x04_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x04_y16  56.808   207.900  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x04_y16  55.728   207.360  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x04_y16  55.620   209.250  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x04_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x04_y16  56.430   209.250  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x04_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y16  56.484   207.900  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x04_y16  55.998   209.520  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y16  56.430   207.630  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x04_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x04_y16  55.512   207.630  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x04_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x04_y16  55.890   209.250  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x04_y16  55.350   207.900  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x04_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x04_y16  55.836   207.630  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x04_y16  55.458   208.980  spare_x04_y16_lo  clk_core  clknet_leaf_211_clk_core  7      747       +48.9           +21.7
spare_x04_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x04_y16  56.160   208.710  spare_x04_y16_hi  -         -                         -      -         -               -
spare_x04_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x04_y16  56.808   208.980  spare_x04_y16_lo  -         -                         -      -         -               -
spare_x05_y03_inv0   INVx2_ASAP7_75t_L    inverter   spare_x05_y03  76.950   50.760   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_inv1   INVx2_ASAP7_75t_L    inverter   spare_x05_y03  76.464   50.220   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x05_y03  75.114   50.760   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y03_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x05_y03  75.654   51.840   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y03_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y03  76.626   50.760   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y03  76.140   50.220   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y03  75.924   49.950   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y03_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y03  76.032   51.840   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x05_y03  75.384   50.760   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x05_y03  76.572   51.030   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y03_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x05_y03  76.032   50.760   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x05_y03  75.384   52.110   spare_x05_y03_lo  clk_core  clknet_leaf_264_clk_core  8      397       -13.2           -4.5
spare_x05_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x05_y03  77.112   51.030   spare_x05_y03_hi  -         -                         -      -         -               -
spare_x05_y03_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x05_y03  75.762   49.950   spare_x05_y03_lo  -         -                         -      -         -               -
spare_x05_y05_inv0   INVx2_ASAP7_75t_L    inverter   spare_x05_y05  75.978   74.790   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_inv1   INVx2_ASAP7_75t_L    inverter   spare_x05_y05  74.898   76.140   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x05_y05  75.546   75.060   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y05_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x05_y05  75.276   75.060   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y05_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y05  75.816   76.950   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y05  76.572   76.410   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y05  75.114   76.140   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y05_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y05  75.924   77.220   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x05_y05  76.464   75.870   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x05_y05  76.518   76.140   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y05_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x05_y05  75.438   76.410   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x05_y05  75.816   75.060   spare_x05_y05_lo  clk_core  clknet_leaf_140_clk_core  9      440       +1.7            -2.8
spare_x05_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x05_y05  75.708   75.870   spare_x05_y05_hi  -         -                         -      -         -               -
spare_x05_y05_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x05_y05  77.058   76.140   spare_x05_y05_lo  -         -                         -      -         -               -
spare_x05_y07_inv0   INVx2_ASAP7_75t_L    inverter   spare_x05_y07  75.978   99.630   spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_inv1   INVx2_ASAP7_75t_L    inverter   spare_x05_y07  75.384   101.790  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x05_y07  74.952   100.710  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x05_y07_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x05_y07  76.626   101.520  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x05_y07_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y07  75.762   100.440  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x05_y07  75.924   101.790  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y07  75.600   101.790  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x05_y07_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x05_y07  76.248   101.790  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x05_y07_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x05_y07  75.222   100.710  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x05_y07  76.356   101.250  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x05_y07_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x05_y07  75.762   100.710  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x05_y07  77.652   103.680  spare_x05_y07_lo  clk_core  clknet_leaf_58_clk_core   9      518       -1.8            -3.8
spare_x05_y07_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x05_y07  76.356   100.710  spare_x05_y07_hi  -         -                         -      -         -               -
spare_x05_y07_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x05_y07  74.790   100.710  spare_x05_y07_lo  -         -                         -      -         -               -
spare_x06_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y00  88.830   12.690   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y00  88.074   12.690   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y00  88.884   14.040   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y00  88.182   14.310   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y00  88.992   13.770   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y00  88.398   12.420   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y00  87.966   14.040   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y00  87.804   12.960   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y00  88.290   12.690   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y00  87.588   13.230   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y00  88.290   14.040   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y00  88.128   12.960   spare_x06_y00_lo  clk_core  clknet_leaf_287_clk_core  8      882       -15.1           -7.3
spare_x06_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y00  89.316   13.770   spare_x06_y00_hi  -         -                         -      -         -               -
spare_x06_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y00  88.722   12.420   spare_x06_y00_lo  -         -                         -      -         -               -
spare_x06_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y02  87.588   38.340   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y02  88.182   39.420   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y02  88.452   37.800   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y02  87.318   38.610   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y02  88.398   39.420   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y02  89.424   38.610   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y02  88.128   37.530   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y02  88.722   39.420   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y02  88.884   38.610   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y02  88.182   38.880   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y02  88.290   38.610   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y02  88.452   37.530   spare_x06_y02_lo  clk_core  clknet_leaf_282_clk_core  8      552       -12.5           -5.9
spare_x06_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y02  89.748   38.610   spare_x06_y02_hi  -         -                         -      -         -               -
spare_x06_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y02  87.966   37.530   spare_x06_y02_lo  -         -                         -      -         -               -
spare_x06_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y04  89.316   63.450   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y04  88.128   63.990   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y04  88.452   64.260   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y04  89.046   63.180   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y04  88.992   63.450   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y04  88.830   63.720   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y04  88.560   63.990   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y04  87.966   63.720   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y04  88.290   63.720   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y04  88.506   63.180   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y04  88.398   63.450   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y04  87.048   63.450   spare_x06_y04_lo  clk_core  clknet_leaf_308_clk_core  9      713       -9.4            -4.7
spare_x06_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y04  89.154   63.720   spare_x06_y04_hi  -         -                         -      -         -               -
spare_x06_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y04  88.884   63.990   spare_x06_y04_lo  -         -                         -      -         -               -
spare_x06_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y06  88.722   88.020   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y06  88.182   88.020   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y06  88.020   88.290   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y06  88.452   87.750   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y06  88.398   88.020   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y06  88.830   88.290   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y06  87.966   88.560   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y06  88.884   88.560   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y06  88.290   88.290   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y06  88.290   88.830   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y06  88.290   88.560   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y06  87.048   89.910   spare_x06_y06_lo  clk_core  clknet_leaf_154_clk_core  9      634       +1.5            -2.7
spare_x06_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y06  88.830   88.830   spare_x06_y06_hi  -         -                         -      -         -               -
spare_x06_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y06  88.128   88.830   spare_x06_y06_lo  -         -                         -      -         -               -
spare_x06_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y08  88.830   113.130  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y08  88.074   113.130  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y08  88.830   113.670  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y08  88.020   113.670  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y08  87.966   113.400  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y08  88.884   113.400  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y08  88.398   113.940  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y08  88.398   112.860  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y08  88.290   113.670  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y08  88.290   113.130  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y08  88.290   113.400  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y08  87.210   112.320  spare_x06_y08_lo  clk_core  clknet_leaf_85_clk_core   9      1137      +0.2            -0.5
spare_x06_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y08  88.722   113.940  spare_x06_y08_hi  -         -                         -      -         -               -
spare_x06_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y08  87.804   113.400  spare_x06_y08_lo  -         -                         -      -         -               -
spare_x06_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y10  87.912   138.240  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y10  89.478   138.510  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y10  88.830   139.050  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y10  88.020   139.050  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y10  87.966   138.780  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y10  87.966   137.970  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y10  88.884   137.970  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y10  89.154   138.240  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y10  88.614   138.240  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y10  88.290   139.050  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y10  88.290   137.970  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y10  88.128   137.700  spare_x06_y10_lo  clk_core  clknet_leaf_165_clk_core  10     182       +8.2            +1.1
spare_x06_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y10  87.804   138.780  spare_x06_y10_hi  -         -                         -      -         -               -
spare_x06_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y10  89.208   137.970  spare_x06_y10_lo  -         -                         -      -         -               -
spare_x06_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y12  87.426   163.890  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y12  89.100   162.540  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y12  87.804   163.890  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y12  88.830   164.430  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y12  88.938   163.350  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y12  89.316   163.080  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y12  89.532   163.620  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y12  87.048   163.350  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y12  88.074   162.540  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y12  88.290   162.000  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y12  88.668   163.620  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y12  87.426   164.970  spare_x06_y12_lo  clk_core  clknet_leaf_196_clk_core  11     62        +7.9            +0.6
spare_x06_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y12  89.262   163.350  spare_x06_y12_hi  -         -                         -      -         -               -
spare_x06_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y12  87.750   162.540  spare_x06_y12_lo  -         -                         -      -         -               -
spare_x06_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y14  88.884   188.190  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y14  88.776   187.650  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y14  88.560   188.460  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y14  88.452   189.540  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y14  89.046   188.730  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y14  88.884   187.920  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y14  88.344   189.270  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y14  89.424   188.460  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y14  88.344   187.920  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y14  88.506   189.000  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y14  88.452   188.730  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y14  87.102   188.730  spare_x06_y14_lo  clk_core  clknet_leaf_224_clk_core  11     704       +6.6            +0.8
spare_x06_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y14  89.046   189.000  spare_x06_y14_hi  -         -                         -      -         -               -
spare_x06_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y14  89.370   188.730  spare_x06_y14_lo  -         -                         -      -         -               -
spare_x06_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x06_y16  89.748   207.360  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x06_y16  88.992   207.360  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x06_y16  89.748   207.900  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x06_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x06_y16  88.938   207.900  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x06_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y16  88.884   207.630  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x06_y16  89.802   207.630  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y16  89.316   208.170  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x06_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x06_y16  89.316   207.090  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x06_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x06_y16  89.208   207.900  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x06_y16  89.208   207.360  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x06_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x06_y16  89.208   207.630  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x06_y16  90.180   200.070  spare_x06_y16_lo  clk_core  clknet_leaf_225_clk_core  11     311       +7.8            +1.2
spare_x06_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x06_y16  88.722   207.630  spare_x06_y16_hi  -         -                         -      -         -               -
spare_x06_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x06_y16  90.126   207.630  spare_x06_y16_lo  -         -                         -      -         -               -
spare_x07_y03_inv0   INVx2_ASAP7_75t_L    inverter   spare_x07_y03  102.006  51.030   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_inv1   INVx2_ASAP7_75t_L    inverter   spare_x07_y03  102.006  50.760   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x07_y03  100.980  51.570   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y03_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x07_y03  100.818  50.220   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y03_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y03  100.980  51.030   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y03  100.926  51.840   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y03  102.114  51.300   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y03_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y03  100.224  51.840   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x07_y03  101.466  50.760   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x07_y03  100.332  49.950   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y03_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x07_y03  100.872  51.300   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x07_y03  100.224  48.060   spare_x07_y03_lo  clk_core  clknet_leaf_285_clk_core  9      96        -15.0           -8.0
spare_x07_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x07_y03  100.710  51.030   spare_x07_y03_hi  -         -                         -      -         -               -
spare_x07_y03_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x07_y03  100.710  51.570   spare_x07_y03_lo  -         -                         -      -         -               -
spare_x07_y05_inv0   INVx2_ASAP7_75t_L    inverter   spare_x07_y05  100.062  75.330   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_inv1   INVx2_ASAP7_75t_L    inverter   spare_x07_y05  99.360   75.870   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x07_y05  101.466  75.870   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y05_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x07_y05  102.438  76.140   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y05_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y05  100.548  75.060   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y05  99.792   76.140   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y05  100.170  76.680   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y05_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y05  100.926  77.490   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x07_y05  100.656  76.140   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x07_y05  100.116  76.140   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y05_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x07_y05  100.872  75.870   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x07_y05  101.844  76.950   spare_x07_y05_lo  clk_core  clknet_leaf_151_clk_core  9      41        +4.5            -1.2
spare_x07_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x07_y05  100.710  76.680   spare_x07_y05_hi  -         -                         -      -         -               -
spare_x07_y05_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x07_y05  101.574  75.330   spare_x07_y05_lo  -         -                         -      -         -               -
spare_x07_y07_inv0   INVx2_ASAP7_75t_L    inverter   spare_x07_y07  100.980  100.440  spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_inv1   INVx2_ASAP7_75t_L    inverter   spare_x07_y07  100.062  100.440  spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x07_y07  101.682  100.980  spare_x07_y07_lo  -         -                         -      -         -               -
spare_x07_y07_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x07_y07  99.738   100.980  spare_x07_y07_lo  -         -                         -      -         -               -
spare_x07_y07_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y07  100.278  100.440  spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x07_y07  100.008  100.710  spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y07  100.926  99.630   spare_x07_y07_lo  -         -                         -      -         -               -
spare_x07_y07_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x07_y07  101.412  101.790  spare_x07_y07_lo  -         -                         -      -         -               -
spare_x07_y07_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x07_y07  100.710  100.710  spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x07_y07  101.196  100.170  spare_x07_y07_lo  -         -                         -      -         -               -
spare_x07_y07_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x07_y07  100.764  99.900   spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x07_y07  99.846   100.170  spare_x07_y07_lo  clk_core  clknet_leaf_161_clk_core  9      1029      +4.7            -1.2
spare_x07_y07_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x07_y07  101.358  99.900   spare_x07_y07_hi  -         -                         -      -         -               -
spare_x07_y07_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x07_y07  100.602  99.900   spare_x07_y07_lo  -         -                         -      -         -               -
spare_x08_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y00  113.832  13.770   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y00  113.076  13.770   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y00  113.832  13.230   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y00  113.022  13.230   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y00  113.400  12.960   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y00  112.968  13.500   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y00  113.886  13.500   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y00  113.400  14.040   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y00  113.292  13.230   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y00  113.292  13.770   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y00  113.292  13.500   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y00  113.184  17.280   spare_x08_y00_lo  clk_core  clknet_leaf_324_clk_core  12     537       -15.0           -7.6
spare_x08_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y00  113.724  12.960   spare_x08_y00_hi  -         -                         -      -         -               -
spare_x08_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y00  113.238  12.960   spare_x08_y00_lo  -         -                         -      -         -               -
spare_x08_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y02  113.778  39.150   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y02  112.860  37.800   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y02  112.914  39.150   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y02  113.724  39.420   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y02  112.806  38.610   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y02  113.400  39.420   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y02  113.616  37.530   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y02  114.210  38.880   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y02  113.076  37.800   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y02  112.752  38.880   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y02  113.616  38.880   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y02  113.238  36.450   spare_x08_y02_lo  clk_core  clknet_leaf_311_clk_core  13     866       -9.2            -5.1
spare_x08_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y02  113.022  38.340   spare_x08_y02_hi  -         -                         -      -         -               -
spare_x08_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y02  113.238  39.420   spare_x08_y02_lo  -         -                         -      -         -               -
spare_x08_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y04  113.616  62.910   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y04  113.454  65.070   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y04  114.750  63.720   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y04  115.074  63.450   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y04  112.428  63.450   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y04  114.426  63.720   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y04  114.750  63.450   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y04  113.400  62.100   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y04  113.886  63.720   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y04  113.292  64.800   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y04  114.156  63.450   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y04  112.914  64.530   spare_x08_y04_lo  clk_core  clknet_leaf_317_clk_core  9      11        -8.9            -4.5
spare_x08_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y04  112.914  63.450   spare_x08_y04_hi  -         -                         -      -         -               -
spare_x08_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y04  112.698  63.990   spare_x08_y04_lo  -         -                         -      -         -               -
spare_x08_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y06  113.886  88.290   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y06  112.482  89.100   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y06  113.832  87.210   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y06  114.912  88.290   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y06  112.968  88.290   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y06  112.536  88.020   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y06  113.616  89.640   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y06  112.914  89.370   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y06  112.698  89.100   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y06  114.102  89.100   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y06  113.292  88.290   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y06  111.402  88.290   spare_x08_y06_lo  clk_core  clknet_leaf_355_clk_core  14     421       -8.4            -4.7
spare_x08_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y06  114.102  88.020   spare_x08_y06_hi  -         -                         -      -         -               -
spare_x08_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y06  112.752  89.370   spare_x08_y06_lo  -         -                         -      -         -               -
spare_x08_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y08  113.454  113.940  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y08  114.426  113.400  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y08  113.184  112.320  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y08  114.048  112.320  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y08  113.562  113.400  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y08  113.400  113.670  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y08  113.940  113.670  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y08  111.780  113.400  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y08  112.374  114.480  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y08  113.400  115.560  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y08  113.130  112.860  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y08  113.454  114.750  spare_x08_y08_lo  clk_core  clknet_leaf_68_clk_core   14     748       -1.5            -2.2
spare_x08_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y08  113.886  113.400  spare_x08_y08_hi  -         -                         -      -         -               -
spare_x08_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y08  112.968  112.860  spare_x08_y08_lo  -         -                         -      -         -               -
spare_x08_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y10  114.210  138.510  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y10  113.778  137.430  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y10  112.644  139.050  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y10  112.428  137.970  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y10  114.318  138.240  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y10  112.914  139.050  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y10  112.698  137.970  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y10  113.886  139.320  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y10  113.022  137.970  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y10  113.346  139.320  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y10  113.292  138.780  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y10  114.588  137.430  spare_x08_y10_lo  clk_core  clknet_leaf_233_clk_core  15     361       +9.4            +6.9
spare_x08_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y10  113.886  138.780  spare_x08_y10_hi  -         -                         -      -         -               -
spare_x08_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y10  114.642  138.240  spare_x08_y10_lo  -         -                         -      -         -               -
spare_x08_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y12  113.994  163.620  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y12  114.534  163.350  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y12  114.102  163.350  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y12  112.752  163.350  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y12  113.508  162.810  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y12  113.400  162.540  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y12  113.022  162.810  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y12  113.076  162.540  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y12  113.562  163.350  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y12  112.698  163.620  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y12  113.238  163.620  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y12  113.076  166.590  spare_x08_y12_lo  clk_core  clknet_leaf_209_clk_core  11     1026      +14.0           +3.0
spare_x08_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y12  113.724  162.540  spare_x08_y12_hi  -         -                         -      -         -               -
spare_x08_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y12  113.508  164.430  spare_x08_y12_lo  -         -                         -      -         -               -
spare_x08_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y14  113.346  189.540  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y14  113.400  189.810  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y14  114.102  188.190  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y14  113.076  187.380  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y14  112.806  188.730  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y14  114.534  188.190  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y14  113.724  188.460  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y14  112.320  188.730  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y14  112.806  189.000  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y14  113.886  189.000  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y14  112.914  188.190  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y14  112.266  190.080  spare_x08_y14_lo  clk_core  clknet_leaf_229_clk_core  15     725       +9.4            +2.1
spare_x08_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y14  114.426  189.000  spare_x08_y14_hi  -         -                         -      -         -               -
spare_x08_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y14  112.536  187.920  spare_x08_y14_lo  -         -                         -      -         -               -
spare_x08_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x08_y16  113.670  206.550  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x08_y16  113.670  206.010  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x08_y16  112.860  206.550  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x08_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x08_y16  112.860  206.010  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x08_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y16  113.670  206.280  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x08_y16  112.752  206.280  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y16  113.238  206.820  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x08_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x08_y16  113.238  205.740  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x08_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x08_y16  113.130  206.550  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x08_y16  113.130  206.010  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x08_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x08_y16  113.076  206.280  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x08_y16  112.428  196.290  spare_x08_y16_lo  clk_core  clknet_leaf_231_clk_core  15     691       +8.8            +2.1
spare_x08_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x08_y16  113.994  206.280  spare_x08_y16_hi  -         -                         -      -         -               -
spare_x08_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x08_y16  112.590  206.280  spare_x08_y16_lo  -         -                         -      -         -               -
spare_x09_y03_inv0   INVx2_ASAP7_75t_L    inverter   spare_x09_y03  125.226  51.030   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_inv1   INVx2_ASAP7_75t_L    inverter   spare_x09_y03  126.468  51.300   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x09_y03  125.928  50.220   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x09_y03_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x09_y03  125.550  51.300   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x09_y03_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x09_y03  125.442  51.030   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x09_y03  125.496  50.760   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x09_y03  125.928  51.570   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x09_y03_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x09_y03  125.658  50.490   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x09_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x09_y03  125.928  51.300   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x09_y03  126.360  51.030   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x09_y03_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x09_y03  125.766  51.030   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x09_y03  126.090  50.760   spare_x09_y03_lo  clk_core  clknet_leaf_351_clk_core  14     152       -13.8           -6.7
spare_x09_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x09_y03  125.928  50.760   spare_x09_y03_hi  -         -                         -      -         -               -
spare_x09_y03_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x09_y03  125.334  50.760   spare_x09_y03_lo  -         -                         -      -         -               -
spare_x10_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y00  139.266  13.500   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y00  138.078  12.960   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y00  138.024  13.770   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y00  138.834  12.960   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y00  138.294  13.770   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y00  137.970  13.230   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y00  138.888  13.230   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y00  138.402  12.690   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y00  138.726  13.500   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y00  138.294  12.960   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y00  138.294  13.230   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y00  137.376  13.500   spare_x10_y00_lo  clk_core  clknet_leaf_334_clk_core  12     410       -14.4           -6.9
spare_x10_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y00  137.808  13.230   spare_x10_y00_hi  -         -                         -      -         -               -
spare_x10_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y00  139.212  13.230   spare_x10_y00_lo  -         -                         -      -         -               -
spare_x10_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y02  138.078  38.880   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y02  138.942  38.880   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y02  138.132  38.340   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y02  137.376  38.610   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y02  138.726  37.800   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y02  139.428  38.610   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y02  137.592  38.070   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y02  138.672  39.420   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y02  137.646  38.610   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y02  138.618  37.530   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y02  138.186  38.610   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y02  139.104  44.010   spare_x10_y02_lo  clk_core  clknet_leaf_373_clk_core  13     927       -5.5            -3.8
spare_x10_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y02  138.024  37.800   spare_x10_y02_hi  -         -                         -      -         -               -
spare_x10_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y02  139.050  37.800   spare_x10_y02_lo  -         -                         -      -         -               -
spare_x10_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y04  138.726  62.910   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y04  138.726  63.990   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y04  138.024  63.720   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y04  138.888  63.180   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y04  138.402  62.910   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y04  138.834  63.720   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y04  138.402  63.990   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y04  137.970  63.180   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y04  138.294  63.720   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y04  137.808  63.450   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y04  138.294  63.180   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y04  138.348  63.450   spare_x10_y04_lo  clk_core  clknet_leaf_398_clk_core  14     956       -11.2           -5.1
spare_x10_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y04  138.240  62.910   spare_x10_y04_hi  -         -                         -      -         -               -
spare_x10_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y04  138.240  63.990   spare_x10_y04_lo  -         -                         -      -         -               -
spare_x10_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y06  116.316  85.860   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y06  115.722  86.400   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y06  115.884  86.940   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y06  115.938  86.400   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y06  115.236  88.290   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y06  115.344  87.750   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y06  114.966  89.100   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y06  114.858  89.370   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y06  115.236  85.590   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y06  117.018  83.700   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y06  117.018  85.860   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y06  115.560  83.430   spare_x10_y06_lo  clk_core  clknet_leaf_356_clk_core  14     550       -7.5            -4.6
spare_x10_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y06  117.666  86.130   spare_x10_y06_hi  -         -                         -      -         -               -
spare_x10_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y06  115.614  89.640   spare_x10_y06_lo  -         -                         -      -         -               -
spare_x10_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y08  156.708  113.130  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y08  156.168  113.670  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y08  156.168  113.400  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y08  156.546  112.860  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y08  156.222  112.860  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y08  156.384  113.130  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y08  155.844  113.670  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y08  155.628  113.940  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y08  155.844  113.130  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y08  155.628  113.400  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y08  155.628  112.860  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y08  155.628  112.320  spare_x10_y08_lo  clk_core  clknet_leaf_361_clk_core  14     754       -14.1           -5.0
spare_x10_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y08  155.628  114.210  spare_x10_y08_hi  -         -                         -      -         -               -
spare_x10_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y08  155.952  113.940  spare_x10_y08_lo  -         -                         -      -         -               -
spare_x10_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y10  155.628  139.860  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y10  157.140  138.240  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y10  155.628  137.970  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y10  155.952  139.590  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y10  155.628  137.700  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y10  156.222  138.510  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y10  155.628  139.590  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y10  156.330  137.700  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y10  155.844  138.780  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y10  156.384  138.780  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y10  155.628  138.510  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y10  155.628  137.430  spare_x10_y10_lo  clk_core  clknet_leaf_363_clk_core  15     77        -8.8            -3.1
spare_x10_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y10  156.654  137.700  spare_x10_y10_hi  -         -                         -      -         -               -
spare_x10_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y10  156.924  138.780  spare_x10_y10_lo  -         -                         -      -         -               -
spare_x10_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y12  117.612  163.080  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y12  117.288  163.350  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y12  117.558  164.160  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y12  116.856  164.700  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y12  117.504  163.620  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y12  117.504  163.350  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y12  116.964  163.890  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y12  117.180  163.620  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y12  117.288  163.890  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y12  117.126  164.700  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y12  117.234  164.430  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y12  116.478  165.240  spare_x10_y12_lo  clk_core  clknet_leaf_208_clk_core  15     524       +45.5           +18.7
spare_x10_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y12  117.072  164.430  spare_x10_y12_hi  -         -                         -      -         -               -
spare_x10_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y12  117.666  165.510  spare_x10_y12_lo  -         -                         -      -         -               -
spare_x10_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y14  155.628  186.840  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y14  156.276  187.110  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y14  155.628  189.810  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y14  157.248  188.460  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y14  155.628  189.540  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y14  155.628  187.110  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y14  156.168  189.270  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y14  155.952  187.110  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y14  156.222  188.460  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y14  155.628  189.270  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y14  155.628  188.460  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y14  155.628  187.380  spare_x10_y14_lo  clk_core  clknet_leaf_246_clk_core  15     811       +15.2           +8.4
spare_x10_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y14  155.628  190.080  spare_x10_y14_hi  -         -                         -      -         -               -
spare_x10_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y14  156.492  189.270  spare_x10_y14_lo  -         -                         -      -         -               -
spare_x10_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x10_y16  155.628  206.550  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x10_y16  156.168  207.090  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x10_y16  156.222  207.360  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x10_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x10_y16  155.952  208.170  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x10_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y16  155.628  208.170  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x10_y16  155.628  206.820  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y16  156.168  207.900  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x10_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x10_y16  155.628  208.440  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x10_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x10_y16  155.628  207.900  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x10_y16  155.628  207.090  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x10_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x10_y16  155.628  207.360  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x10_y16  155.628  207.630  spare_x10_y16_lo  clk_core  clknet_leaf_239_clk_core  15     881       +49.7           +25.3
spare_x10_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x10_y16  155.628  208.710  spare_x10_y16_hi  -         -                         -      -         -               -
spare_x10_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x10_y16  155.952  206.820  spare_x10_y16_lo  -         -                         -      -         -               -
spare_x11_y03_inv0   INVx2_ASAP7_75t_L    inverter   spare_x11_y03  151.362  50.220   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_inv1   INVx2_ASAP7_75t_L    inverter   spare_x11_y03  150.228  50.490   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x11_y03  150.930  49.950   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y03_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x11_y03  150.498  51.570   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y03_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x11_y03  150.444  51.030   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x11_y03  151.038  50.220   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x11_y03  150.444  50.490   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y03_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x11_y03  151.416  50.490   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x11_y03  150.876  50.490   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x11_y03  150.066  50.760   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y03_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x11_y03  150.606  50.760   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x11_y03  151.200  50.760   spare_x11_y03_lo  clk_core  clknet_leaf_384_clk_core  14     104       -9.6            -5.5
spare_x11_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x11_y03  151.200  49.950   spare_x11_y03_hi  -         -                         -      -         -               -
spare_x11_y03_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x11_y03  151.740  50.490   spare_x11_y03_lo  -         -                         -      -         -               -
spare_x11_y05_inv0   INVx2_ASAP7_75t_L    inverter   spare_x11_y05  155.628  74.790   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_inv1   INVx2_ASAP7_75t_L    inverter   spare_x11_y05  156.168  75.330   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x11_y05  155.952  76.680   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x11_y05_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x11_y05  156.546  76.140   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x11_y05_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x11_y05  155.628  76.680   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x11_y05  156.222  76.140   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x11_y05  155.628  75.060   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x11_y05_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x11_y05  156.168  76.410   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x11_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x11_y05  155.628  76.410   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x11_y05  155.628  75.330   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x11_y05_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x11_y05  155.628  76.140   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x11_y05  155.790  75.870   spare_x11_y05_lo  clk_core  clknet_leaf_357_clk_core  14     853       -11.6           -5.7
spare_x11_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x11_y05  155.628  75.870   spare_x11_y05_hi  -         -                         -      -         -               -
spare_x11_y05_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x11_y05  155.952  75.060   spare_x11_y05_lo  -         -                         -      -         -               -
spare_x12_y00_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y00  162.756  13.500   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y00  164.214  13.500   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y00  163.026  13.230   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y00_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y00  163.458  12.690   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y00_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y00  162.972  13.500   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y00  163.890  13.500   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y00  163.404  14.040   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y00_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y00  163.836  13.230   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y00  163.296  13.230   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y00  163.296  12.960   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y00_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y00  163.296  13.500   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y00  162.648  13.770   spare_x12_y00_lo  clk_core  clknet_leaf_407_clk_core  12     353       -8.8            -4.1
spare_x12_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y00  163.836  12.960   spare_x12_y00_hi  -         -                         -      -         -               -
spare_x12_y00_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y00  163.998  13.770   spare_x12_y00_lo  -         -                         -      -         -               -
spare_x12_y02_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y02  163.350  39.690   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y02  162.594  37.800   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y02  164.106  38.610   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y02_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y02  163.026  37.530   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y02_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y02  163.026  38.610   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y02  163.134  39.150   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y02  162.270  38.610   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y02_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y02  164.376  38.070   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y02  162.594  38.880   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y02  163.296  37.260   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y02_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y02  163.512  38.610   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y02  160.758  38.610   spare_x12_y02_lo  clk_core  clknet_leaf_427_clk_core  13     990       -7.9            -4.1
spare_x12_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y02  162.432  38.880   spare_x12_y02_hi  -         -                         -      -         -               -
spare_x12_y02_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y02  163.836  37.260   spare_x12_y02_lo  -         -                         -      -         -               -
spare_x12_y04_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y04  162.756  62.910   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y04  163.674  64.800   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y04  163.890  63.720   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y04_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y04  162.486  63.990   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y04_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y04  163.350  64.530   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y04  163.512  62.370   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y04  162.918  62.640   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y04_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y04  163.026  64.530   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y04  162.972  62.910   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y04  162.756  63.990   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y04_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y04  163.296  63.990   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y04  163.512  62.910   spare_x12_y04_lo  clk_core  clknet_leaf_389_clk_core  14     1123      -7.6            -3.7
spare_x12_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y04  162.216  63.720   spare_x12_y04_hi  -         -                         -      -         -               -
spare_x12_y04_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y04  163.998  64.530   spare_x12_y04_lo  -         -                         -      -         -               -
spare_x12_y06_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y06  163.188  88.020   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y06  163.836  88.830   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y06  163.458  87.750   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y06_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y06  163.728  88.020   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y06_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y06  163.404  88.020   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y06  162.972  88.290   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y06  162.918  88.560   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y06_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y06  163.404  89.100   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y06  163.242  88.560   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y06  163.296  88.830   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y06_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y06  163.296  88.290   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y06  161.352  88.020   spare_x12_y06_lo  clk_core  clknet_leaf_359_clk_core  14     817       -12.9           -6.5
spare_x12_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y06  163.890  88.290   spare_x12_y06_hi  -         -                         -      -         -               -
spare_x12_y06_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y06  163.134  88.830   spare_x12_y06_lo  -         -                         -      -         -               -
spare_x12_y08_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y08  163.458  113.940  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y08  163.836  114.480  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y08  162.864  113.400  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y08_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y08  162.054  113.940  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y08_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y08  163.404  112.860  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y08  163.728  112.590  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y08  161.946  113.130  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y08_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y08  163.620  111.780  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y08  163.296  114.480  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y08  163.296  114.750  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y08_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y08  163.134  113.400  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y08  161.838  116.640  spare_x12_y08_lo  clk_core  clknet_leaf_360_clk_core  14     769       -8.2            -3.5
spare_x12_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y08  163.890  112.320  spare_x12_y08_hi  -         -                         -      -         -               -
spare_x12_y08_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y08  163.836  114.750  spare_x12_y08_lo  -         -                         -      -         -               -
spare_x12_y10_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y10  162.108  138.510  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y10  163.188  139.590  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y10  163.782  137.430  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y10_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y10  162.486  137.970  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y10_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y10  163.458  137.430  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y10  162.756  137.970  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y10  163.026  139.320  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y10_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y10  163.404  139.860  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y10  163.080  137.970  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y10  162.864  138.780  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y10_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y10  163.134  138.240  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y10  155.682  141.210  spare_x12_y10_lo  clk_core  clknet_leaf_364_clk_core  15     103       -9.3            -3.4
spare_x12_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y10  162.486  138.510  spare_x12_y10_hi  -         -                         -      -         -               -
spare_x12_y10_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y10  162.864  139.320  spare_x12_y10_lo  -         -                         -      -         -               -
spare_x12_y12_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y12  163.836  163.080  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y12  163.458  162.540  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y12  163.782  163.350  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y12_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y12  163.782  163.620  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y12_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y12  163.674  163.890  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y12  163.404  164.160  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y12  162.972  163.080  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y12_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y12  162.702  163.350  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y12  163.296  163.080  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y12  163.296  162.810  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y12_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y12  163.026  163.350  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y12  162.324  163.890  spare_x12_y12_lo  clk_core  clknet_leaf_236_clk_core  15     1198      +11.6           +6.8
spare_x12_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y12  163.728  164.160  spare_x12_y12_hi  -         -                         -      -         -               -
spare_x12_y12_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y12  163.836  162.810  spare_x12_y12_lo  -         -                         -      -         -               -
spare_x12_y14_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y14  164.646  188.190  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y14  164.268  189.270  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y14  163.998  187.380  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y14_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y14  163.188  189.810  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y14_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y14  162.972  188.190  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y14  163.674  187.380  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y14  163.944  189.270  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y14_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y14  163.620  187.110  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y14  164.106  188.730  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y14  162.972  187.380  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y14_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y14  163.296  188.190  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y14  162.648  189.540  spare_x12_y14_lo  clk_core  clknet_leaf_245_clk_core  15     999       +16.5           +9.2
spare_x12_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y14  164.700  188.460  spare_x12_y14_hi  -         -                         -      -         -               -
spare_x12_y14_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y14  163.998  189.540  spare_x12_y14_lo  -         -                         -      -         -               -
spare_x12_y16_inv0   INVx2_ASAP7_75t_L    inverter   spare_x12_y16  163.296  209.250  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_inv1   INVx2_ASAP7_75t_L    inverter   spare_x12_y16  163.836  209.250  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x12_y16  163.944  208.980  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x12_y16_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x12_y16  163.512  208.170  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x12_y16_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y16  163.512  209.250  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x12_y16  163.944  208.710  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y16  163.026  208.710  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x12_y16_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x12_y16  163.080  208.980  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x12_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x12_y16  163.404  208.980  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x12_y16  163.404  208.440  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x12_y16_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x12_y16  163.350  208.710  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x12_y16  163.188  199.530  spare_x12_y16_lo  clk_core  clknet_leaf_240_clk_core  15     893       +16.4           +9.2
spare_x12_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x12_y16  163.242  208.440  spare_x12_y16_hi  -         -                         -      -         -               -
spare_x12_y16_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x12_y16  163.944  208.440  spare_x12_y16_lo  -         -                         -      -         -               -
spare_x13_y03_inv0   INVx2_ASAP7_75t_L    inverter   spare_x13_y03  175.716  50.490   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_inv1   INVx2_ASAP7_75t_L    inverter   spare_x13_y03  175.986  50.220   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x13_y03  175.932  51.570   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y03_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x13_y03  175.446  50.760   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y03_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x13_y03  175.932  50.490   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x13_y03  176.364  51.030   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x13_y03  175.446  51.030   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y03_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x13_y03  176.364  50.760   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x13_y03  175.824  50.760   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x13_y03  175.824  51.300   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y03_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x13_y03  175.770  51.030   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x13_y03  176.634  50.220   spare_x13_y03_lo  clk_cfg   clknet_leaf_2_clk_cfg     16     27        +0.9            +0.7
spare_x13_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x13_y03  176.256  50.490   spare_x13_y03_hi  -         -                         -      -         -               -
spare_x13_y03_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x13_y03  176.364  51.300   spare_x13_y03_lo  -         -                         -      -         -               -
spare_x13_y05_inv0   INVx2_ASAP7_75t_L    inverter   spare_x13_y05  175.932  76.140   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_inv1   INVx2_ASAP7_75t_L    inverter   spare_x13_y05  175.608  76.410   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x13_y05  175.932  76.680   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x13_y05_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x13_y05  175.338  76.140   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x13_y05_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x13_y05  175.608  76.140   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x13_y05  176.472  75.870   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x13_y05  176.364  76.140   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x13_y05_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x13_y05  175.338  75.870   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x13_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x13_y05  175.824  76.410   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x13_y05  175.932  75.330   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x13_y05_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x13_y05  175.662  75.870   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x13_y05  171.450  75.870   spare_x13_y05_lo  clk_core  clknet_leaf_358_clk_core  14     828       -9.1            -3.8
spare_x13_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x13_y05  176.364  76.410   spare_x13_y05_hi  -         -                         -      -         -               -
spare_x13_y05_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x13_y05  176.796  75.870   spare_x13_y05_lo  -         -                         -      -         -               -
spare_x14_y01_inv0   INVx2_ASAP7_75t_L    inverter   spare_x14_y01  182.520  24.570   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_inv1   INVx2_ASAP7_75t_L    inverter   spare_x14_y01  181.602  25.920   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x14_y01  183.006  26.460   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y01_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x14_y01  182.412  26.190   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y01_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y01  182.952  26.730   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y01  181.980  25.380   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y01  182.628  26.730   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y01_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y01  182.952  24.030   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y01_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x14_y01  182.736  24.840   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x14_y01  182.736  24.570   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y01_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x14_y01  182.682  26.190   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x14_y01  181.926  23.220   spare_x14_y01_lo  clk_core  clknet_leaf_411_clk_core  12     72        -5.5            -2.7
spare_x14_y01_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x14_y01  182.466  26.730   spare_x14_y01_hi  -         -                         -      -         -               -
spare_x14_y01_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x14_y01  182.358  24.570   spare_x14_y01_lo  -         -                         -      -         -               -
spare_x14_y09_inv0   INVx2_ASAP7_75t_L    inverter   spare_x14_y09  176.958  126.360  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_inv1   INVx2_ASAP7_75t_L    inverter   spare_x14_y09  178.092  126.630  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x14_y09  177.714  126.360  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y09_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x14_y09  176.580  127.170  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y09_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y09  176.850  127.170  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y09  177.768  126.630  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y09  176.364  126.900  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y09_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y09  178.254  126.900  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y09_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x14_y09  177.174  126.360  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x14_y09  177.660  127.170  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y09_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x14_y09  176.958  126.630  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x14_y09  176.904  126.900  spare_x14_y09_lo  clk_core  clknet_leaf_362_clk_core  15     1226      +26.7           +13.8
spare_x14_y09_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x14_y09  176.796  126.630  spare_x14_y09_hi  -         -                         -      -         -               -
spare_x14_y09_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x14_y09  178.200  127.170  spare_x14_y09_lo  -         -                         -      -         -               -
spare_x14_y13_inv0   INVx2_ASAP7_75t_L    inverter   spare_x14_y13  181.008  174.420  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_inv1   INVx2_ASAP7_75t_L    inverter   spare_x14_y13  180.738  174.690  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_buf0   BUFx2_ASAP7_75t_L    buffer     spare_x14_y13  181.224  174.420  spare_x14_y13_lo  -         -                         -      -         -               -
spare_x14_y13_buf1   BUFx2_ASAP7_75t_L    buffer     spare_x14_y13  181.440  174.150  spare_x14_y13_lo  -         -                         -      -         -               -
spare_x14_y13_nand0  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y13  181.278  174.690  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_nand1  NAND2x1_ASAP7_75t_L  nand2      spare_x14_y13  181.494  174.420  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_nor0   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y13  181.710  174.150  spare_x14_y13_lo  -         -                         -      -         -               -
spare_x14_y13_nor1   NOR2x1_ASAP7_75t_L   nor2       spare_x14_y13  180.954  174.690  spare_x14_y13_lo  -         -                         -      -         -               -
spare_x14_y13_aoi22  AOI22x1_ASAP7_75t_L  aoi22      spare_x14_y13  181.818  174.420  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_oai22  OAI22x1_ASAP7_75t_L  oai22      spare_x14_y13  182.034  174.150  spare_x14_y13_lo  -         -                         -      -         -               -
spare_x14_y13_xor    XOR2x2_ASAP7_75t_L   xor2       spare_x14_y13  181.602  174.690  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_flop   SDFHx1_ASAP7_75t_R   scan flop  spare_x14_y13  174.528  174.690  spare_x14_y13_lo  clk_core  clknet_leaf_237_clk_core  15     1081      +9.6            +5.6
spare_x14_y13_tiehi  TIEHIx1_ASAP7_75t_L  tie high   spare_x14_y13  181.278  174.150  spare_x14_y13_hi  -         -                         -      -         -               -
spare_x14_y13_tielo  TIELOx1_ASAP7_75t_L  tie low    spare_x14_y13  181.116  174.150  spare_x14_y13_lo  -         -                         -      -         -               -
===================  ===================  =========  =============  =======  =======  ================  ========  ========================  =====  ========  ==============  ==============

Release 1.6 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1827 pins of the abstract are release 1.4's in name, direction, use,
layer and shape, in the same order along every edge, and the block is
184.464 by 221.4 um in both releases.

Each table of the models is read in its middle, at release 1.4's index
point, and release 1.6's value is taken at the same point. Moves are
release 1.6 less release 1.4, in ps, and the medians are over every
table of the kind, early and late arcs together. The full lists, sorted
by the size of the move, stay in the work folder (``release_arcs_*.txt``).

========  ====  ==============  ===============  =====  ====  =======================
model     arcs  tables moved    clock to output  setup  hold  largest move
========  ====  ==============  ===============  =====  ====  =======================
func SS   3564  10404 of 10700  +4.9             -6.3   +5.9  +176.9, ``scan_out[4]``
func FF   3564  10476 of 10700  +2.4             -3.1   +3.0  +73.7, ``scan_out[4]``
shift SS  3560  10396 of 10692  +4.9             -6.7   +5.9  +176.9, ``scan_out[4]``
shift FF  3560  10468 of 10692  +2.3             -3.2   +3.0  +73.7, ``scan_out[4]``
========  ====  ==============  ===============  =====  ====  =======================

The pins that moved most, each by its largest table:

========  ====================  =======================================  ===============  =====  =====  ======
model     pin                   arc                                      table            1.4    1.6    move
========  ====================  =======================================  ===============  =====  =====  ======
func SS   ``scan_out[4]``       clock to output from ``clk_core``        cell_fall        418.7  595.6  +176.9
func SS   ``fbus_s_data[498]``  clock to output from ``clk_core``        cell_rise        451.0  620.7  +169.7
func SS   ``fbus_s_data[481]``  clock to output from ``clk_core``        cell_rise        451.0  620.2  +169.2
func FF   ``scan_out[4]``       clock to output from ``clk_core``        cell_rise        240.4  314.2  +73.7
func FF   ``fbus_s_data[145]``  clock to output early from ``clk_core``  rise_transition  39.1   110.3  +71.2
func FF   ``fbus_s_data[251]``  clock to output early from ``clk_core``  rise_transition  39.2   110.2  +71.1
shift SS  ``scan_out[4]``       clock to output from ``clk_core``        cell_fall        418.7  595.6  +176.9
shift SS  ``fbus_s_data[498]``  clock to output from ``clk_core``        cell_rise        451.0  620.7  +169.7
shift SS  ``fbus_s_data[481]``  clock to output from ``clk_core``        cell_rise        451.0  620.2  +169.2
shift FF  ``scan_out[4]``       clock to output from ``clk_core``        cell_rise        240.4  314.2  +73.7
shift FF  ``fbus_s_data[145]``  clock to output early from ``clk_core``  rise_transition  39.1   110.3  +71.2
shift FF  ``fbus_s_data[251]``  clock to output early from ``clk_core``  rise_transition  39.2   110.2  +71.1
========  ====================  =======================================  ===============  =====  =====  ======

The chains hold the same 19622 flip-flops as in release 1.4,
11059 of them in another chain than before.
15 chains changed their length, and 13 of them their pattern-out
polarity:

=====  =================  =================  ==================  ==================
chain  flip-flops in 1.4  flip-flops in 1.6  pattern out in 1.4  pattern out in 1.6
=====  =================  =================  ==================  ==================
0      1220               1219               true                inverted
2      1221               1222               inverted            true
3      1224               1223               true                inverted
4      1220               1219               true                inverted
5      1218               1219               true                inverted
6      1218               1217               true                inverted
7      1219               1220               inverted            true
9      1224               1226               true                true
10     1218               1217               true                inverted
11     1220               1221               true                inverted
12     1219               1220               inverted            true
13     1223               1220               inverted            true
14     1222               1229               true                inverted
15     1236               1230               true                true
16     80                 81                 true                inverted
=====  =================  =================  ==================  ==================

The mean ``clk_core`` arrival at the flip-flops, from which the port budgets
count, in functional mode:

======  =======  =======  ========  ============
corner  1.4, ps  1.6, ps  move, ps  within 10 ps
======  =======  =======  ========  ============
SS      225.2    231.4    +6.2      yes
FF      137.4    139.8    +2.4      yes
======  =======  =======  ========  ============
