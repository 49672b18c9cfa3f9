.. Written by flow/handoff_figures.py in make handoff, from build/start_clear/16_start_clear.odb,
   build/start_clear/16_start_clear.spef and build/spares/scan_chains_final.txt.
   The spare cells are scripts/spares.py's table, build/handoff_work/1.5/spares.tsv.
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
``clk_core`` insertion delay                 172 to 297  106 to 180
``clk_cfg`` insertion delay                  46 to 56    29 to 36
``clk_core`` mean arrival at its flip-flops  225.2       137.4
``clk_cfg`` mean arrival at its flip-flops   50.6        32.5
clock to ``gth_req_valid``, 5 fF             601.1       307.5
setup of ``vox_valid``                       181.0       70.5
hold of ``vox_valid``                        151.6       92.5
shift: clock to ``scan_out[0]``, 5 fF        479.8       258.8
shift: setup of ``scan_in[0]``               55.3        -5.1
shift: hold of ``scan_in[0]``                49.3        56.2
shift: clock to ``scan_out[16]``, 5 fF       239.2       120.2
shift: setup of ``scan_in[16]``              47.0        14.2
shift: hold of ``scan_in[16]``               4.0         14.1
``scan_en`` settled at every pin             1886        956
``test_mode`` settled at every pin           801         421
``clk_core`` minimum period, internal paths  884.5       539.5
worst setup slack                            4.3         202.3
worst hold slack                             23.8        7.8
worst setup slack at sign-off                2.2         203.6
worst hold slack at sign-off                 23.7        8.0
===========================================  ==========  ==========

The sign-off rows come from ``build/signoff/grus_swa_start_clear/report.json``.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

==================================  ================
figure                              value
==================================  ================
workload power at 888.8 ps, TT      93.4 mW
drop on VDD at the block's M9 pins  1.00 % (7.0 mV)
left for the top on VDD             1.50 % (10.5 mV)
rise on VSS at the block's M9 pins  1.56 % (10.9 mV)
left for the top on VSS             0.94 % (6.6 mV)
==================================  ================

From ``build/signoff/grus_swa_start_clear/report.json``,
a sign-off run of this layout (verdict PASS).

Scan chains
~~~~~~~~~~~

=====  ============  ===============  ================  ==========  ===========
chain  clock         input            output            flip-flops  pattern out
=====  ============  ===============  ================  ==========  ===========
0      ``clk_core``  ``scan_in[0]``   ``scan_out[0]``   1220        true
1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   1220        true
2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   1221        inverted
3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   1224        true
4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   1220        true
5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   1218        true
6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   1218        true
7      ``clk_core``  ``scan_in[7]``   ``scan_out[7]``   1219        inverted
8      ``clk_core``  ``scan_in[8]``   ``scan_out[8]``   1219        inverted
9      ``clk_core``  ``scan_in[9]``   ``scan_out[9]``   1224        true
10     ``clk_core``  ``scan_in[10]``  ``scan_out[10]``  1218        true
11     ``clk_core``  ``scan_in[11]``  ``scan_out[11]``  1220        true
12     ``clk_core``  ``scan_in[12]``  ``scan_out[12]``  1219        inverted
13     ``clk_core``  ``scan_in[13]``  ``scan_out[13]``  1223        inverted
14     ``clk_core``  ``scan_in[14]``  ``scan_out[14]``  1222        true
15     ``clk_core``  ``scan_in[15]``  ``scan_out[15]``  1236        true
16     ``clk_cfg``   ``scan_in[16]``  ``scan_out[16]``  80          true
=====  ============  ===============  ================  ==========  ===========

Spare cells
~~~~~~~~~~~

The block holds 1092 spare cells in 78 clusters, tie cells included:

============================================  =======================  ======
function                                      cell                     spares
============================================  =======================  ======
inverter                                      ``INVx2_ASAP7_75t_L``    152
buffer                                        ``BUFx2_ASAP7_75t_L``    156
nand2                                         ``NAND2x1_ASAP7_75t_L``  154
nor2                                          ``NOR2x1_ASAP7_75t_L``   155
aoi22                                         ``AOI22x1_ASAP7_75t_L``  75
oai22                                         ``OAI22x1_ASAP7_75t_L``  77
xor2                                          ``XOR2x2_ASAP7_75t_L``   78
scan flop                                     ``SDFHx1_ASAP7_75t_R``   77
tie high                                      ``TIEHIx1_ASAP7_75t_L``  78
tie low                                       ``TIELOx1_ASAP7_75t_L``  78
inverter, claimed: drop                       ``INVx2_ASAP7_75t_L``    1
inverter, claimed: enable_n                   ``INVx2_ASAP7_75t_L``    1
nand2, claimed: clear_n                       ``NAND2x1_ASAP7_75t_L``  1
aoi22, claimed: werr                          ``AOI22x1_ASAP7_75t_L``  1
oai22, claimed: drop_n                        ``OAI22x1_ASAP7_75t_L``  1
inverter, claimed: read_3                     ``INVx2_ASAP7_75t_L``    1
aoi22, claimed: read_3_n                      ``AOI22x1_ASAP7_75t_L``  1
inverter, claimed: flop_mux_n                 ``INVx2_ASAP7_75t_L``    1
nor2, claimed: flop_d                         ``NOR2x1_ASAP7_75t_L``   1
aoi22, claimed: flop_mux                      ``AOI22x1_ASAP7_75t_L``  1
scan flop, claimed: u_regs.irq_en[3]$_DFF_P_  ``SDFHx1_ASAP7_75t_R``   1
nand2, claimed: read_8                        ``NAND2x1_ASAP7_75t_L``  1
============================================  =======================  ======

Each of the 78 spare flops is clocked and sits in a scan chain (1 on ``clk_cfg``, 77 on ``clk_core``).
Their clock arrival lies from -14.6 to +52.4 ps at SS and -9.0 to +29.4 ps at FF
off the mean arrival at the port registers of their clock.

Every spare, with the tie net of each gate and the leaf, chain position
and arrival offset of each flop (positions in um, offsets in ps):

===================  ===================  ============================================  =============  =======  =======  ==================================================================  ========  ========================  =====  ========  ==============  ==============
instance             cell                 function                                      cluster        x (um)   y (um)   tie net                                                             clock     leaf                      chain  position  SS offset (ps)  FF offset (ps)
===================  ===================  ============================================  =============  =======  =======  ==================================================================  ========  ========================  =====  ========  ==============  ==============
spare_x00_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y00  13.824   12.420   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y00  12.366   13.770   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y00  12.582   13.770   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y00  14.580   13.230   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y00  13.446   14.040   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y00  14.256   13.230   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y00  12.798   12.960   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y00  13.662   14.310   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y00  13.284   13.230   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y00  13.284   12.420   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y00  12.852   13.770   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y00  13.446   13.770   spare_x00_y00_lo                                                    clk_core  clknet_leaf_260_clk_core  0      1112      -11.8           -2.2
spare_x00_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y00  14.904   13.500   spare_x00_y00_hi                                                    -         -                         -      -         -               -
spare_x00_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y00  12.960   12.420   spare_x00_y00_lo                                                    -         -                         -      -         -               -
spare_x00_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y02  13.932   38.070   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y02  13.176   39.420   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y02  12.852   37.800   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y02  13.716   39.420   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y02  13.446   38.610   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y02  13.554   37.800   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y02  13.392   39.420   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y02  12.906   39.150   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y02  13.446   38.880   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y02  12.474   38.340   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y02  13.230   39.150   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y02  14.148   38.070   spare_x00_y02_lo                                                    clk_core  clknet_leaf_22_clk_core   0      469       -10.4           -4.9
spare_x00_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y02  13.770   38.610   spare_x00_y02_hi                                                    -         -                         -      -         -               -
spare_x00_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y02  13.608   37.260   spare_x00_y02_lo                                                    -         -                         -      -         -               -
spare_x00_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y04  14.094   62.910   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y04  12.744   63.990   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y04  13.446   64.530   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y04  13.014   62.640   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y04  13.716   63.450   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y04  13.500   63.990   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y04  14.148   63.720   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y04  13.392   62.370   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y04  12.960   63.990   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y04  14.418   63.450   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y04  13.554   63.720   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y04  14.688   61.290   spare_x00_y04_lo                                                    clk_core  clknet_leaf_267_clk_core  1      441       -7.3            -0.3
spare_x00_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y04  12.960   63.450   spare_x00_y04_hi                                                    -         -                         -      -         -               -
spare_x00_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y04  14.472   63.720   spare_x00_y04_lo                                                    -         -                         -      -         -               -
spare_x00_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y06  13.122   65.880   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y06  13.986   66.690   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y06  13.716   66.150   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y06  13.986   66.420   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y06  13.662   66.690   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y06  12.852   65.610   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y06  11.934   65.880   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y06  13.176   65.610   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y06  13.176   66.150   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y06  13.446   66.420   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y06  13.068   66.690   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y06  20.034   66.150   spare_x00_y06_lo                                                    clk_core  clknet_leaf_38_clk_core   1      270       +22.5           +10.2
spare_x00_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y06  13.122   65.340   spare_x00_y06_hi                                                    -         -                         -      -         -               -
spare_x00_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y06  14.202   66.690   spare_x00_y06_lo                                                    -         -                         -      -         -               -
spare_x00_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y08  37.638   114.480  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y08  37.584   116.640  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y08  37.584   114.210  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y08  38.178   113.400  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y08  37.746   115.560  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y08  38.070   115.560  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y08  37.260   116.640  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y08  38.016   111.510  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y08  37.692   112.590  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y08  37.746   115.290  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y08  37.044   114.480  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y08  36.828   103.410  spare_x00_y08_lo                                                    clk_core  clknet_leaf_271_clk_core  2      344       +20.8           +13.2
spare_x00_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y08  37.206   115.560  spare_x00_y08_hi                                                    -         -                         -      -         -               -
spare_x00_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y08  37.098   111.510  spare_x00_y08_lo                                                    -         -                         -      -         -               -
spare_x00_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y10  36.828   137.430  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y10  36.828   136.620  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y10  37.098   139.590  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y10  37.260   136.890  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y10  37.098   138.510  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y10  37.044   139.050  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y10  37.044   139.320  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y10  37.152   137.160  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y10  37.692   138.780  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y10  38.070   138.510  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y10  37.098   138.780  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y10  36.828   136.350  spare_x00_y10_lo                                                    clk_core  clknet_leaf_321_clk_core  2      591       +40.9           +17.5
spare_x00_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y10  37.368   139.320  spare_x00_y10_hi                                                    -         -                         -      -         -               -
spare_x00_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y10  37.800   139.050  spare_x00_y10_lo                                                    -         -                         -      -         -               -
spare_x00_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y12  37.962   163.080  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y12  37.800   164.160  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y12  37.530   163.350  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y12  37.530   162.810  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y12  36.828   163.350  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y12  37.638   163.080  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y12  37.314   164.430  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y12  37.260   162.540  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y12  37.260   164.160  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y12  37.692   163.890  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y12  37.098   163.890  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y12  37.260   171.720  spare_x00_y12_lo                                                    clk_core  clknet_leaf_101_clk_core  3      935       +39.8           +18.2
spare_x00_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y12  36.828   163.080  spare_x00_y12_hi                                                    -         -                         -      -         -               -
spare_x00_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y12  37.152   163.350  spare_x00_y12_lo                                                    -         -                         -      -         -               -
spare_x00_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y14  38.070   185.490  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y14  38.286   185.490  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y14  38.286   186.840  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y14  38.016   191.160  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y14  38.232   190.080  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y14  37.692   191.160  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y14  37.746   191.430  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y14  37.746   185.490  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y14  37.476   189.270  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y14  37.908   190.890  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y14  37.476   189.000  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y14  37.098   198.720  spare_x00_y14_lo                                                    clk_core  clknet_leaf_305_clk_core  3      215       +43.7           +21.1
spare_x00_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y14  38.016   189.270  spare_x00_y14_hi                                                    -         -                         -      -         -               -
spare_x00_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y14  38.340   189.000  spare_x00_y14_lo                                                    -         -                         -      -         -               -
spare_x00_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y16  36.990   214.110  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x00_y16  37.638   212.490  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y16  36.828   214.380  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x00_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x00_y16  37.530   214.110  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x00_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y16  36.828   213.030  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x00_y16  37.314   212.760  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y16  37.260   214.380  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x00_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x00_y16  38.178   213.570  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x00_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x00_y16  37.368   213.570  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x00_y16  36.828   214.650  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x00_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x00_y16  37.692   213.030  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x00_y16  36.828   213.840  spare_x00_y16_lo                                                    clk_core  clknet_leaf_303_clk_core  3      416       +46.7           +24.1
spare_x00_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x00_y16  36.828   213.300  spare_x00_y16_hi                                                    -         -                         -      -         -               -
spare_x00_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x00_y16  36.828   211.680  spare_x00_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y00  38.232   11.880   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y00  38.124   12.690   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y00  38.880   12.150   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y00  38.448   12.960   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y00  38.448   11.880   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y00  38.880   12.420   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y00  37.962   12.420   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y00  38.016   12.150   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y00  38.340   12.150   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y00  38.340   12.690   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y00  38.286   12.420   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y00  38.016   3.510    spare_x02_y00_lo                                                    clk_core  clknet_leaf_265_clk_core  0      1218      -10.1           -1.2
spare_x02_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y00  38.772   11.880   spare_x02_y00_hi                                                    -         -                         -      -         -               -
spare_x02_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y00  38.502   11.610   spare_x02_y00_lo                                                    -         -                         -      -         -               -
spare_x02_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y02  43.362   37.800   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y02  43.632   37.530   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y02  43.200   39.420   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y02  44.010   39.420   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y02  43.578   37.800   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y02  43.146   38.070   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y02  44.010   38.070   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y02  42.930   39.150   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y02  43.470   38.070   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y02  43.470   39.420   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y02  43.254   39.150   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y02  52.596   38.610   spare_x02_y02_lo                                                    clk_core  clknet_leaf_273_clk_core  0      2         -12.0           -5.9
spare_x02_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y02  43.902   37.800   spare_x02_y02_hi                                                    -         -                         -      -         -               -
spare_x02_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y02  44.442   39.150   spare_x02_y02_lo                                                    -         -                         -      -         -               -
spare_x02_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y04  38.070   62.370   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y04  37.422   62.910   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y04  38.178   64.260   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y04  39.204   63.990   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y04  38.880   63.990   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y04  37.314   63.450   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y04  37.638   62.910   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y04  38.826   62.370   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y04  37.638   63.450   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y04  38.286   62.370   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y04  38.286   63.990   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y04  38.448   67.230   spare_x02_y04_lo                                                    clk_core  clknet_leaf_268_clk_core  1      256       -8.0            -0.6
spare_x02_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y04  37.152   63.450   spare_x02_y04_hi                                                    -         -                         -      -         -               -
spare_x02_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y04  39.528   62.910   spare_x02_y04_lo                                                    -         -                         -      -         -               -
spare_x02_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y06  38.718   88.020   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y06  38.448   87.750   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y06  38.016   88.290   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y06  38.448   89.100   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y06  38.394   88.020   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y06  38.826   88.290   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y06  37.962   88.560   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y06  38.880   88.560   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y06  38.286   88.290   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y06  38.286   88.830   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y06  38.286   88.560   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y06  37.908   89.370   spare_x02_y06_lo                                                    clk_core  clknet_leaf_270_clk_core  2      90        -14.3           -3.4
spare_x02_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y06  38.232   88.020   spare_x02_y06_hi                                                    -         -                         -      -         -               -
spare_x02_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y06  38.826   88.830   spare_x02_y06_lo                                                    -         -                         -      -         -               -
spare_x02_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y08  38.340   115.290  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y08  38.394   115.560  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y08  38.718   112.050  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y08  39.150   114.480  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y08  38.502   114.210  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y08  38.826   114.210  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y08  38.826   114.480  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y08  39.690   113.670  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y08  38.286   114.480  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y08  39.150   113.670  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y08  38.286   112.590  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y08  42.444   107.730  spare_x02_y08_lo                                                    clk_core  clknet_leaf_316_clk_core  2      320       +5.6            +0.9
spare_x02_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y08  38.880   113.130  spare_x02_y08_hi                                                    -         -                         -      -         -               -
spare_x02_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y08  38.880   112.590  spare_x02_y08_lo                                                    -         -                         -      -         -               -
spare_x02_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y10  39.744   138.240  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y10  38.124   137.160  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y10  39.204   138.510  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y10  38.664   140.130  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y10  37.962   139.050  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y10  38.394   139.860  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y10  37.692   139.590  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y10  39.690   139.050  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y10  38.286   139.050  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y10  38.340   136.620  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y10  38.610   138.510  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y10  37.584   135.810  spare_x02_y10_lo                                                    clk_core  clknet_leaf_299_clk_core  2      564       +8.4            +4.4
spare_x02_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y10  38.502   139.320  spare_x02_y10_hi                                                    -         -                         -      -         -               -
spare_x02_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y10  39.636   138.510  spare_x02_y10_lo                                                    -         -                         -      -         -               -
spare_x02_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y12  38.664   164.160  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y12  39.420   164.160  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y12  38.016   164.160  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y12  38.664   165.240  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y12  38.448   163.080  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y12  38.610   162.000  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y12  39.096   163.890  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y12  37.638   162.270  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y12  37.800   162.000  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y12  38.286   161.460  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y12  39.258   164.430  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y12  42.876   161.730  spare_x02_y12_lo                                                    clk_core  clknet_leaf_105_clk_core  3      31        +6.8            +1.7
spare_x02_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y12  38.502   163.890  spare_x02_y12_hi                                                    -         -                         -      -         -               -
spare_x02_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y12  38.772   163.080  spare_x02_y12_lo                                                    -         -                         -      -         -               -
spare_x02_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y14  39.366   188.190  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y14  38.934   189.270  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y14  39.852   187.920  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y14  39.582   189.270  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y14  39.636   188.460  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y14  39.258   189.000  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y14  39.960   188.460  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y14  38.718   190.080  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y14  38.502   189.000  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y14  40.068   188.730  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y14  39.042   188.460  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y14  42.498   190.350  spare_x02_y14_lo                                                    clk_core  clknet_leaf_83_clk_core   3      687       +11.9           +6.1
spare_x02_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y14  38.556   186.840  spare_x02_y14_hi                                                    -         -                         -      -         -               -
spare_x02_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y14  38.610   189.270  spare_x02_y14_lo                                                    -         -                         -      -         -               -
spare_x02_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y16  38.286   212.490  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x02_y16  38.178   214.380  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y16  39.420   213.570  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x02_y16  38.664   214.380  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y16  39.096   213.570  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x02_y16  38.826   213.030  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y16  38.718   214.110  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x02_y16  38.070   214.110  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x02_y16  38.286   213.030  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x02_y16  38.826   213.300  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x02_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x02_y16  38.502   213.570  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x02_y16  38.178   213.840  spare_x02_y16_lo                                                    clk_core  clknet_leaf_89_clk_core   3      784       +11.8           +6.4
spare_x02_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x02_y16  39.042   214.110  spare_x02_y16_hi                                                    -         -                         -      -         -               -
spare_x02_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x02_y16  38.502   214.650  spare_x02_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y00  63.774   11.610   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y00  63.882   12.420   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y00  63.072   11.880   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y00  63.504   12.690   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y00  63.450   11.610   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y00  63.018   12.150   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y00  63.936   12.150   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y00  63.882   11.880   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y00  63.342   11.880   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y00  63.342   12.420   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y00  63.342   12.150   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y00  63.342   3.240    spare_x04_y00_lo                                                    clk_core  clknet_leaf_372_clk_core  4      1158      -2.2            -0.8
spare_x04_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y00  63.288   11.610   spare_x04_y00_hi                                                    -         -                         -      -         -               -
spare_x04_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y00  63.558   11.340   spare_x04_y00_lo                                                    -         -                         -      -         -               -
spare_x04_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y02  63.018   38.070   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y02  62.748   38.340   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y02  63.450   39.150   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y02  63.828   38.880   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y02  62.964   38.340   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y02  63.882   38.340   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y02  62.964   38.610   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y02  63.396   37.800   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y02  63.288   38.610   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y02  63.288   38.880   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y02  63.288   38.340   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y02  63.234   38.070   spare_x04_y02_lo                                                    clk_core  clknet_leaf_275_clk_core  4      1040      -12.4           -6.6
spare_x04_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y02  63.828   38.610   spare_x04_y02_hi                                                    -         -                         -      -         -               -
spare_x04_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y02  63.126   38.880   spare_x04_y02_lo                                                    -         -                         -      -         -               -
spare_x04_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y04  63.396   62.640   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y04  64.260   62.910   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y04  62.748   62.910   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y04  62.154   63.450   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y04  63.612   62.910   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y04  64.314   63.180   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y04  64.152   63.990   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y04  63.882   64.260   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y04  63.774   63.180   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y04  62.424   63.450   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y04  62.964   63.450   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y04  69.930   67.230   spare_x04_y04_lo                                                    clk_core  clknet_leaf_284_clk_core  4      602       -13.7           -6.2
spare_x04_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y04  63.504   64.800   spare_x04_y04_hi                                                    -         -                         -      -         -               -
spare_x04_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y04  63.558   62.100   spare_x04_y04_lo                                                    -         -                         -      -         -               -
spare_x04_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y06  63.828   89.370   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y06  64.098   87.210   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y06  64.260   87.480   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y06  64.854   88.830   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y06  64.206   88.830   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y06  64.530   88.830   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y06  64.044   89.370   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y06  65.016   88.560   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y06  63.828   88.020   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y06  64.476   88.560   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y06  63.882   88.560   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y06  72.090   88.560   spare_x04_y06_lo                                                    clk_core  clknet_leaf_297_clk_core  9      333       -11.2           -3.8
spare_x04_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y06  64.584   89.100   spare_x04_y06_hi                                                    -         -                         -      -         -               -
spare_x04_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y06  64.368   89.370   spare_x04_y06_lo                                                    -         -                         -      -         -               -
spare_x04_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y08  63.072   113.670  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y08  63.990   112.860  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y08  63.072   114.210  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y08  63.828   114.480  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y08  63.234   113.400  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y08  63.288   113.670  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y08  64.368   113.130  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y08  62.154   113.670  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y08  63.288   114.480  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y08  61.884   113.400  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y08  63.018   112.860  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y08  63.558   112.050  spare_x04_y08_lo                                                    clk_core  clknet_leaf_117_clk_core  5      1019      -2.8            -4.2
spare_x04_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y08  63.180   113.130  spare_x04_y08_hi                                                    -         -                         -      -         -               -
spare_x04_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y08  62.856   112.860  spare_x04_y08_lo                                                    -         -                         -      -         -               -
spare_x04_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y10  64.314   138.240  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y10  64.044   139.050  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y10  63.828   137.700  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y10  63.018   137.700  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y10  63.720   139.050  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y10  63.882   137.970  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y10  63.504   137.430  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y10  63.666   139.320  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y10  63.288   137.700  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y10  62.802   138.780  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y10  63.720   138.240  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y10  62.532   135.540  spare_x04_y10_lo                                                    clk_core  clknet_leaf_320_clk_core  6      780       +4.4            +1.7
spare_x04_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y10  64.206   137.970  spare_x04_y10_hi                                                    -         -                         -      -         -               -
spare_x04_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y10  62.640   138.780  spare_x04_y10_lo                                                    -         -                         -      -         -               -
spare_x04_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y12  64.044   163.080  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y12  64.044   163.890  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y12  63.450   163.890  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y12  64.962   163.350  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y12  63.720   163.080  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y12  63.612   162.540  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y12  62.370   163.350  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y12  62.856   164.430  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y12  61.992   163.620  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y12  64.368   162.810  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y12  62.532   163.620  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y12  63.504   159.570  spare_x04_y12_lo                                                    clk_core  clknet_leaf_308_clk_core  6      467       -3.5            -3.0
spare_x04_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y12  63.774   164.430  spare_x04_y12_hi                                                    -         -                         -      -         -               -
spare_x04_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y12  64.584   163.080  spare_x04_y12_lo                                                    -         -                         -      -         -               -
spare_x04_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y14  61.884   187.920  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y14  64.692   188.190  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y14  63.612   187.380  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y14  63.828   188.190  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y14  62.478   187.920  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y14  64.692   187.920  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y14  63.666   189.000  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y14  64.692   187.650  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y14  63.126   186.570  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y14  61.992   187.650  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y14  62.532   187.650  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y14  61.938   179.550  spare_x04_y14_lo                                                    clk_core  clknet_leaf_307_clk_core  7      172       -4.2            -3.0
spare_x04_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y14  62.316   187.920  spare_x04_y14_hi                                                    -         -                         -      -         -               -
spare_x04_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y14  63.774   186.840  spare_x04_y14_lo                                                    -         -                         -      -         -               -
spare_x04_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y16  53.514   209.250  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x04_y16  52.164   210.870  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y16  54.054   209.790  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x04_y16  53.244   209.790  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y16  52.704   210.870  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x04_y16  52.380   210.870  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y16  53.460   211.950  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x04_y16  54.486   211.410  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x04_y16  53.514   209.790  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x04_y16  53.892   210.600  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x04_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x04_y16  53.514   210.330  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x04_y16  53.136   211.410  spare_x04_y16_lo                                                    clk_core  clknet_leaf_304_clk_core  3      805       +46.9           +21.7
spare_x04_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x04_y16  53.352   210.330  spare_x04_y16_hi                                                    -         -                         -      -         -               -
spare_x04_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x04_y16  53.298   211.950  spare_x04_y16_lo                                                    -         -                         -      -         -               -
spare_x05_y03_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y03  75.276   51.300   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y03  75.384   51.570   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y03  76.032   52.380   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y03_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y03  75.114   51.840   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y03_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y03  76.518   51.300   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y03  75.006   50.760   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y03  75.816   49.410   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y03_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y03  74.898   51.570   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x05_y03  75.600   51.570   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x05_y03  75.384   51.840   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y03_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x05_y03  75.330   50.760   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x05_y03  77.490   52.380   spare_x05_y03_lo                                                    clk_core  clknet_leaf_49_clk_core   4      188       -11.3           -7.3
spare_x05_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x05_y03  76.032   50.220   spare_x05_y03_hi                                                    -         -                         -      -         -               -
spare_x05_y03_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x05_y03  75.924   50.490   spare_x05_y03_lo                                                    -         -                         -      -         -               -
spare_x05_y05_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y05  75.708   74.790   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y05  74.952   76.410   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y05  76.734   76.410   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y05_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y05  76.248   74.790   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y05_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y05  75.816   76.680   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y05  75.924   74.790   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y05  76.140   75.060   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y05_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y05  77.004   76.140   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x05_y05  76.464   76.140   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x05_y05  76.194   75.330   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y05_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x05_y05  75.870   76.140   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x05_y05  74.196   76.140   spare_x05_y05_lo                                                    clk_core  clknet_leaf_296_clk_core  9      108       -13.8           -5.2
spare_x05_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x05_y05  75.654   76.680   spare_x05_y05_hi                                                    -         -                         -      -         -               -
spare_x05_y05_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x05_y05  76.464   75.060   spare_x05_y05_lo                                                    -         -                         -      -         -               -
spare_x05_y07_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y07  75.654   101.520  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y07  74.574   100.980  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y07  77.004   101.250  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y07_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y07  76.788   101.520  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y07_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y07  75.492   100.440  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y07  76.464   101.520  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y07  76.356   100.170  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y07_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y07  75.438   100.170  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y07_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x05_y07  76.410   100.440  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x05_y07  74.898   101.250  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y07_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x05_y07  75.762   100.170  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x05_y07  75.600   97.200   spare_x05_y07_lo                                                    clk_core  clknet_leaf_75_clk_core   9      620       -8.3            -5.0
spare_x05_y07_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x05_y07  76.680   100.170  spare_x05_y07_hi                                                    -         -                         -      -         -               -
spare_x05_y07_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x05_y07  76.950   100.440  spare_x05_y07_lo                                                    -         -                         -      -         -               -
spare_x05_y17_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y17  74.250   214.380  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x05_y17  75.276   213.840  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y17  74.574   214.110  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x05_y17_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x05_y17  75.006   215.190  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x05_y17_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y17  74.952   213.840  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x05_y17  74.520   214.650  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y17  75.438   214.650  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x05_y17_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x05_y17  75.384   214.110  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x05_y17_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x05_y17  74.844   214.110  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x05_y17  74.844   214.920  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x05_y17_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x05_y17  74.844   214.650  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x05_y17  74.466   214.380  spare_x05_y17_lo                                                    clk_core  clknet_leaf_302_clk_core  7      342       +42.5           +19.5
spare_x05_y17_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x05_y17  75.816   214.380  spare_x05_y17_hi                                                    -         -                         -      -         -               -
spare_x05_y17_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x05_y17  74.790   213.840  spare_x05_y17_lo                                                    -         -                         -      -         -               -
spare_x06_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y00  88.668   11.610   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y00  88.776   12.420   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y00  87.966   11.880   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y00  88.398   12.690   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y00  88.344   11.610   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y00  87.912   12.150   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y00  88.830   12.150   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y00  88.776   11.880   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y00  88.236   11.880   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y00  88.236   12.420   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y00  88.236   12.150   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y00  87.480   3.510    spare_x06_y00_lo                                                    clk_core  clknet_leaf_378_clk_core  8      1151      -4.6            -2.5
spare_x06_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y00  88.182   11.610   spare_x06_y00_hi                                                    -         -                         -      -         -               -
spare_x06_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y00  88.452   11.340   spare_x06_y00_lo                                                    -         -                         -      -         -               -
spare_x06_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y02  87.480   38.070   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y02  88.830   37.260   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y02  88.560   38.610   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y02  88.830   39.420   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y02  88.830   37.530   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y02  89.586   38.610   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y02  89.154   38.340   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y02  87.966   39.150   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y02  87.696   38.070   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y02  88.290   39.420   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y02  88.290   39.150   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y02  90.396   39.150   spare_x06_y02_lo                                                    clk_core  clknet_leaf_40_clk_core   8      988       -14.6           -9.0
spare_x06_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y02  88.182   37.800   spare_x06_y02_hi                                                    -         -                         -      -         -               -
spare_x06_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y02  87.534   38.880   spare_x06_y02_lo                                                    -         -                         -      -         -               -
spare_x06_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y04  89.316   63.450   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y04  88.776   63.990   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y04  87.264   63.720   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y04  87.480   62.910   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y04  87.534   63.720   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y04  87.750   63.990   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y04  87.210   63.180   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y04  86.940   63.450   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y04  88.074   63.990   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y04  87.750   62.910   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y04  88.290   62.910   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y04  86.400   63.990   spare_x06_y04_lo                                                    clk_core  clknet_leaf_294_clk_core  8      466       -12.4           -5.0
spare_x06_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y04  88.830   63.450   spare_x06_y04_hi                                                    -         -                         -      -         -               -
spare_x06_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y04  89.424   63.720   spare_x06_y04_lo                                                    -         -                         -      -         -               -
spare_x06_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y06  88.722   88.020   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y06  88.452   87.750   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y06  88.020   88.290   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y06  88.452   89.100   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y06  88.398   88.020   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y06  88.830   88.290   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y06  87.966   88.560   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y06  88.884   88.560   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y06  88.290   88.290   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y06  88.290   88.830   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y06  88.290   88.560   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y06  87.966   91.260   spare_x06_y06_lo                                                    clk_core  clknet_leaf_79_clk_core   9      195       -9.1            -5.8
spare_x06_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y06  88.236   88.020   spare_x06_y06_hi                                                    -         -                         -      -         -               -
spare_x06_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y06  88.830   88.830   spare_x06_y06_lo                                                    -         -                         -      -         -               -
spare_x06_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y08  88.884   113.670  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y08  87.858   112.860  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y08  87.480   113.130  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y08  88.614   112.050  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y08  88.830   113.130  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y08  87.426   113.670  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y08  88.506   114.480  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y08  89.640   113.400  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y08  87.750   113.670  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y08  88.830   112.860  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y08  88.290   113.670  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y08  88.722   111.510  spare_x06_y08_lo                                                    clk_core  clknet_leaf_349_clk_core  9      555       +20.1           +12.6
spare_x06_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y08  88.344   113.130  spare_x06_y08_hi                                                    -         -                         -      -         -               -
spare_x06_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y08  88.776   113.940  spare_x06_y08_lo                                                    -         -                         -      -         -               -
spare_x06_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y10  89.208   137.970  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y10  88.884   139.320  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y10  87.480   138.510  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y10  89.424   138.240  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y10  87.966   138.240  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y10  87.750   138.510  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y10  88.398   137.430  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y10  87.912   139.050  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y10  88.074   138.510  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y10  88.884   138.240  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y10  88.290   138.240  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y10  87.318   139.320  spare_x06_y10_lo                                                    clk_core  clknet_leaf_111_clk_core  10     193       -2.0            -5.9
spare_x06_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y10  87.804   138.240  spare_x06_y10_hi                                                    -         -                         -      -         -               -
spare_x06_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y10  88.236   137.430  spare_x06_y10_lo                                                    -         -                         -      -         -               -
spare_x06_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y12  88.614   163.350  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y12  88.884   163.620  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y12  88.182   163.350  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y12  88.614   164.160  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y12  88.830   163.080  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y12  88.074   163.890  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y12  88.236   162.810  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y12  87.966   163.080  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y12  88.290   163.080  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y12  87.750   163.620  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y12  88.290   163.620  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y12  88.668   164.430  spare_x06_y12_lo                                                    clk_core  clknet_leaf_310_clk_core  10     631       -3.0            -3.6
spare_x06_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y12  88.506   162.540  spare_x06_y12_hi                                                    -         -                         -      -         -               -
spare_x06_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y12  89.154   163.080  spare_x06_y12_lo                                                    -         -                         -      -         -               -
spare_x06_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y14  89.370   187.920  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y14  86.940   188.460  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y14  89.910   188.460  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y14  89.154   187.650  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y14  88.938   188.730  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y14  88.020   187.920  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y14  89.100   188.190  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y14  87.912   189.540  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y14  88.506   187.380  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y14  89.802   188.190  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y14  87.858   188.730  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y14  85.266   189.270  spare_x06_y14_lo                                                    clk_core  clknet_leaf_306_clk_core  11     424       -0.7            -2.4
spare_x06_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y14  87.858   188.190  spare_x06_y14_hi                                                    -         -                         -      -         -               -
spare_x06_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y14  88.938   188.190  spare_x06_y14_lo                                                    -         -                         -      -         -               -
spare_x06_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y16  88.668   204.660  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x06_y16  88.776   205.470  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y16  89.316   205.470  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x06_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x06_y16  89.046   205.740  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x06_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y16  88.992   205.470  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x06_y16  89.478   204.660  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y16  89.640   204.930  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x06_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x06_y16  88.992   204.120  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x06_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x06_y16  89.100   204.930  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x06_y16  89.100   205.200  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x06_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x06_y16  88.884   204.660  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x06_y16  87.156   194.670  spare_x06_y16_lo                                                    clk_core  clknet_leaf_124_clk_core  11     437       +6.8            +2.2
spare_x06_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x06_y16  89.532   204.390  spare_x06_y16_hi                                                    -         -                         -      -         -               -
spare_x06_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x06_y16  89.802   204.660  spare_x06_y16_lo                                                    -         -                         -      -         -               -
spare_x07_y03_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y03  100.656  49.950   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y03  102.114  50.760   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y03  100.602  51.030   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y03_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y03  101.790  51.300   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y03_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y03  101.142  51.030   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y03  100.548  50.490   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y03  100.980  52.110   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y03_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y03  100.386  50.220   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x07_y03  101.250  51.300   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x07_y03  101.574  50.760   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y03_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x07_y03  100.710  50.220   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x07_y03  100.980  47.250   spare_x07_y03_lo                                                    clk_core  clknet_leaf_290_clk_core  13     738       -8.6            -4.1
spare_x07_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x07_y03  101.304  52.110   spare_x07_y03_hi                                                    -         -                         -      -         -               -
spare_x07_y03_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x07_y03  100.494  49.950   spare_x07_y03_lo                                                    -         -                         -      -         -               -
spare_x07_y05_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y05  100.602  75.600   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y05  100.710  76.410   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y05  101.358  75.870   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y05_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y05  101.358  76.140   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y05_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y05  100.926  76.410   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y05  100.440  75.870   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y05  100.494  76.140   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y05_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y05  100.926  75.330   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x07_y05  100.818  76.140   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x07_y05  100.818  75.600   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y05_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x07_y05  100.764  75.870   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x07_y05  101.736  76.950   spare_x07_y05_lo                                                    clk_core  clknet_leaf_72_clk_core   9      896       -9.7            -4.4
spare_x07_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x07_y05  101.358  75.600   spare_x07_y05_hi                                                    -         -                         -      -         -               -
spare_x07_y05_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x07_y05  101.250  76.410   spare_x07_y05_lo                                                    -         -                         -      -         -               -
spare_x07_y07_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y07  100.602  101.250  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x07_y07  101.358  101.250  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y07  100.548  100.710  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x07_y07_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x07_y07  101.358  100.710  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x07_y07_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y07  101.358  100.980  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x07_y07  100.926  100.440  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y07  100.440  100.980  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x07_y07_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x07_y07  100.926  101.520  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x07_y07_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x07_y07  100.818  100.710  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x07_y07  100.818  101.250  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x07_y07_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x07_y07  100.764  100.980  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x07_y07  99.954   98.820   spare_x07_y07_lo                                                    clk_core  clknet_leaf_407_clk_core  9      488       +20.5           +15.7
spare_x07_y07_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x07_y07  101.682  100.980  spare_x07_y07_hi                                                    -         -                         -      -         -               -
spare_x07_y07_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x07_y07  100.764  100.440  spare_x07_y07_lo                                                    -         -                         -      -         -               -
spare_x08_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y00  113.832  13.770   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y00  113.076  13.770   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y00  113.832  13.230   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y00  113.022  13.230   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y00  113.400  12.960   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y00  112.968  13.500   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y00  113.886  13.500   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y00  113.400  14.040   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y00  113.292  13.230   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y00  113.292  13.770   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y00  113.292  13.500   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y00  115.830  14.310   spare_x08_y00_lo                                                    clk_core  clknet_leaf_189_clk_core  12     467       -2.8            -2.4
spare_x08_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y00  113.724  12.960   spare_x08_y00_hi                                                    -         -                         -      -         -               -
spare_x08_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y00  113.238  12.960   spare_x08_y00_lo                                                    -         -                         -      -         -               -
spare_x08_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y02  112.752  38.610   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y02  112.050  38.340   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y02  113.832  36.990   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y02  114.372  37.530   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y02  113.400  36.720   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y02  113.940  39.690   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y02  112.806  37.260   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y02  113.400  40.230   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y02  113.292  36.990   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y02  113.292  39.960   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y02  113.778  37.530   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y02  113.130  37.260   spare_x08_y02_lo                                                    clk_core  clknet_leaf_210_clk_core  13     740       -3.0            -3.2
spare_x08_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y02  113.022  39.690   spare_x08_y02_hi                                                    -         -                         -      -         -               -
spare_x08_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y02  113.130  36.990   spare_x08_y02_lo                                                    -         -                         -      -         -               -
spare_x08_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y04  113.994  63.450   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y04  113.940  63.180   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y04  113.184  63.180   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y04  113.670  63.990   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y04  112.698  63.180   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y04  112.914  63.990   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y04  114.642  63.450   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y04  112.320  63.990   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y04  113.346  64.800   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y04  113.292  65.070   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y04  113.400  63.450   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y04  114.858  65.070   spare_x08_y04_lo                                                    clk_core  clknet_leaf_64_clk_core   14     945       -8.7            -4.4
spare_x08_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y04  114.048  63.720   spare_x08_y04_hi                                                    -         -                         -      -         -               -
spare_x08_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y04  113.238  62.640   spare_x08_y04_lo                                                    -         -                         -      -         -               -
spare_x08_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y06  114.318  88.290   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y06  113.454  89.910   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y06  112.590  88.290   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y06  114.102  87.750   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y06  113.886  88.560   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y06  112.860  88.290   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y06  113.238  89.100   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y06  113.778  87.750   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y06  113.184  87.210   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y06  112.050  88.290   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y06  113.292  88.560   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y06  111.942  86.400   spare_x08_y06_lo                                                    clk_core  clknet_leaf_415_clk_core  15     1158      +20.6           +15.2
spare_x08_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y06  114.534  88.290   spare_x08_y06_hi                                                    -         -                         -      -         -               -
spare_x08_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y06  113.670  89.910   spare_x08_y06_lo                                                    -         -                         -      -         -               -
spare_x08_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y08  114.156  113.130  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y08  113.022  114.480  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y08  113.292  113.130  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y08  114.426  113.400  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y08  113.238  113.940  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y08  112.374  113.400  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y08  113.238  114.480  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y08  113.886  114.480  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y08  113.886  113.400  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y08  112.590  112.860  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y08  113.292  113.400  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y08  113.400  116.640  spare_x08_y08_lo                                                    clk_core  clknet_leaf_359_clk_core  15     953       +22.1           +13.1
spare_x08_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y08  112.212  113.400  spare_x08_y08_hi                                                    -         -                         -      -         -               -
spare_x08_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y08  114.156  112.590  spare_x08_y08_lo                                                    -         -                         -      -         -               -
spare_x08_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y10  113.832  137.160  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y10  114.156  137.430  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y10  114.642  138.510  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y10  113.886  137.430  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y10  113.886  138.240  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y10  113.076  139.320  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y10  114.534  138.240  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y10  112.968  137.430  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y10  113.238  138.780  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y10  113.454  139.590  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y10  113.292  138.240  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y10  111.726  138.510  spare_x08_y10_lo                                                    clk_core  clknet_leaf_340_clk_core  15     747       +16.4           +7.8
spare_x08_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y10  113.130  138.240  spare_x08_y10_hi                                                    -         -                         -      -         -               -
spare_x08_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y10  114.210  138.240  spare_x08_y10_lo                                                    -         -                         -      -         -               -
spare_x08_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y12  113.022  163.350  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y12  113.832  162.540  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y12  112.752  164.160  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y12  113.454  162.000  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y12  113.508  162.540  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y12  113.022  164.160  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y12  113.508  162.270  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y12  114.318  163.080  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y12  113.778  163.080  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y12  113.832  163.890  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y12  113.832  163.620  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y12  116.478  164.430  spare_x08_y12_lo                                                    clk_core  clknet_leaf_335_clk_core  15     589       +14.1           +7.8
spare_x08_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y12  114.426  163.620  spare_x08_y12_hi                                                    -         -                         -      -         -               -
spare_x08_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y12  114.372  163.890  spare_x08_y12_lo                                                    -         -                         -      -         -               -
spare_x08_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y14  113.076  188.190  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y14  113.076  188.730  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y14  113.832  188.190  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y14  113.832  188.730  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y14  112.968  188.460  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y14  113.886  188.460  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y14  113.400  187.920  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y14  113.400  189.000  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y14  113.292  188.190  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y14  113.292  188.730  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y14  113.292  188.460  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y14  113.184  186.300  spare_x08_y14_lo                                                    clk_core  clknet_leaf_139_clk_core  15     379       +10.4           +3.5
spare_x08_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y14  112.806  188.460  spare_x08_y14_hi                                                    -         -                         -      -         -               -
spare_x08_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y14  114.210  188.460  spare_x08_y14_lo                                                    -         -                         -      -         -               -
spare_x08_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y16  110.376  204.120  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x08_y16  111.132  204.120  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y16  110.322  203.310  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x08_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x08_y16  111.132  203.310  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x08_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y16  111.132  203.850  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x08_y16  110.214  203.850  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y16  110.700  203.040  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x08_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x08_y16  110.700  204.390  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x08_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x08_y16  110.592  203.310  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x08_y16  110.592  204.120  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x08_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x08_y16  110.538  203.850  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x08_y16  110.160  203.580  spare_x08_y16_lo                                                    clk_core  clknet_leaf_313_clk_core  11     334       +36.7           +16.4
spare_x08_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x08_y16  111.456  203.850  spare_x08_y16_hi                                                    -         -                         -      -         -               -
spare_x08_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x08_y16  110.538  203.040  spare_x08_y16_lo                                                    -         -                         -      -         -               -
spare_x09_y03_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x09_y03  126.468  50.760   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x09_y03  125.604  51.300   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x09_y03  125.928  51.570   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x09_y03_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x09_y03  126.252  51.300   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x09_y03_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x09_y03  125.928  51.300   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x09_y03  126.360  51.030   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x09_y03  125.442  51.030   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x09_y03_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x09_y03  125.496  50.760   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x09_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x09_y03  125.928  50.760   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x09_y03  125.820  50.490   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x09_y03_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x09_y03  125.766  51.030   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x09_y03  122.202  51.300   spare_x09_y03_lo                                                    clk_core  clknet_leaf_367_clk_core  14     710       -1.5            +1.8
spare_x09_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x09_y03  125.982  50.220   spare_x09_y03_hi                                                    -         -                         -      -         -               -
spare_x09_y03_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x09_y03  126.684  51.030   spare_x09_y03_lo                                                    -         -                         -      -         -               -
spare_x10_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y00  138.726  13.230   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y00  138.186  12.690   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y00  138.726  13.500   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y00  138.564  13.770   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y00  138.402  13.500   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y00  138.402  13.230   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y00  138.726  14.310   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y00  138.942  12.690   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y00  139.536  13.230   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y00  136.782  13.500   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y00  138.942  13.230   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y00  137.538  15.930   spare_x10_y00_lo                                                    clk_core  clknet_leaf_178_clk_core  12     515       +1.2            -0.7
spare_x10_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y00  138.240  13.770   spare_x10_y00_hi                                                    -         -                         -      -         -               -
spare_x10_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y00  137.538  13.500   spare_x10_y00_lo                                                    -         -                         -      -         -               -
spare_x10_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y02  138.996  39.420   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y02  138.078  37.260   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y02  139.104  37.800   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y02  139.752  38.610   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y02  138.564  38.880   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y02  137.376  38.610   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y02  138.240  39.690   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y02  137.592  37.800   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y02  139.212  38.610   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y02  137.052  38.340   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y02  138.240  39.420   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y02  137.862  38.610   spare_x10_y02_lo                                                    clk_core  clknet_leaf_207_clk_core  13     847       -1.8            -2.3
spare_x10_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y02  137.268  38.070   spare_x10_y02_hi                                                    -         -                         -      -         -               -
spare_x10_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y02  140.022  38.610   spare_x10_y02_lo                                                    -         -                         -      -         -               -
spare_x10_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y04  137.376  63.720   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y04  138.186  64.530   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y04  137.700  62.910   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y04  138.726  64.530   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y04  137.970  62.910   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y04  139.428  63.450   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y04  139.212  63.720   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y04  138.402  64.530   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y04  138.294  62.910   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y04  138.834  62.910   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y04  138.294  63.450   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y04  137.754  60.210   spare_x10_y04_lo                                                    clk_core  clknet_leaf_369_clk_core  14     93        -0.6            +1.0
spare_x10_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y04  138.510  64.800   spare_x10_y04_hi                                                    -         -                         -      -         -               -
spare_x10_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y04  139.374  62.910   spare_x10_y04_lo                                                    -         -                         -      -         -               -
spare_x10_y06_inv0   INVx2_ASAP7_75t_L    inverter, claimed: drop                       spare_x10_y06  156.168  89.640   start_clear_drop_next_n                                             -         -                         -      -         -               -
spare_x10_y06_inv1   INVx2_ASAP7_75t_L    inverter, claimed: enable_n                   spare_x10_y06  156.276  86.940   spare_x12_y06_scan                                                  -         -                         -      -         -               -
spare_x10_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y06  155.628  89.370   spare_x10_y06_lo                                                    -         -                         -      -         -               -
spare_x10_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y06  156.924  88.560   spare_x10_y06_lo                                                    -         -                         -      -         -               -
spare_x10_y06_nand0  NAND2x1_ASAP7_75t_L  nand2, claimed: clear_n                       spare_x10_y06  155.844  87.750   A:_056488_ B:start_clear_enable                                     -         -                         -      -         -               -
spare_x10_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y06  155.628  86.940   spare_x10_y06_hi                                                    -         -                         -      -         -               -
spare_x10_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y06  155.952  86.940   spare_x10_y06_lo                                                    -         -                         -      -         -               -
spare_x10_y06_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y06  155.628  90.450   spare_x10_y06_lo                                                    -         -                         -      -         -               -
spare_x10_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22, claimed: werr                          spare_x10_y06  156.168  88.020   A1:_056488_ A2:start_clear_enable B1:_056502_ B2:spare_x10_y06_hi   -         -                         -      -         -               -
spare_x10_y06_oai22  OAI22x1_ASAP7_75t_L  oai22, claimed: drop_n                        spare_x10_y06  155.628  89.640   A1:_056500_ A2:spare_x10_y06_lo B1:_039066_ B2:start_clear_clear_n  -         -                         -      -         -               -
spare_x10_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y06  156.330  88.560   spare_x10_y06_hi                                                    -         -                         -      -         -               -
spare_x10_y06_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y06  157.086  88.830   spare_x10_y06_lo                                                    clk_core  clknet_leaf_252_clk_core  15     62        -0.5            -0.6
spare_x10_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y06  157.086  89.100   spare_x10_y06_hi                                                    -         -                         -      -         -               -
spare_x10_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y06  156.492  86.940   spare_x10_y06_lo                                                    -         -                         -      -         -               -
spare_x10_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y08  155.952  116.100  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y08  155.628  114.480  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y08  156.168  115.290  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y08  155.628  116.370  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y08  155.628  115.830  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y08  155.628  116.100  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y08  156.222  115.560  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y08  155.628  114.750  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y08  155.628  115.290  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y08  155.628  115.020  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y08  155.628  115.560  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y08  156.006  116.910  spare_x10_y08_lo                                                    clk_core  clknet_leaf_256_clk_core  15     145       -3.7            -2.3
spare_x10_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y08  155.952  115.830  spare_x10_y08_hi                                                    -         -                         -      -         -               -
spare_x10_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y08  156.168  115.020  spare_x10_y08_lo                                                    -         -                         -      -         -               -
spare_x10_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y10  155.952  140.400  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y10  156.276  139.050  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y10  155.628  138.510  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y10  156.762  139.590  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y10  155.628  140.400  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y10  155.952  139.050  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y10  156.276  139.320  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y10  156.006  140.130  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y10  156.222  139.590  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y10  155.628  138.780  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y10  155.628  139.590  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y10  155.628  139.860  spare_x10_y10_lo                                                    clk_core  clknet_leaf_343_clk_core  15     889       +10.8           +7.3
spare_x10_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y10  156.600  139.320  spare_x10_y10_hi                                                    -         -                         -      -         -               -
spare_x10_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y10  155.898  138.510  spare_x10_y10_lo                                                    -         -                         -      -         -               -
spare_x10_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y12  155.628  160.650  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y12  156.168  161.190  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y12  155.628  162.270  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y12  155.952  162.000  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y12  155.628  162.000  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y12  155.628  160.920  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y12  156.222  161.460  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y12  156.168  161.730  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y12  155.628  161.730  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y12  155.628  161.190  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y12  155.628  161.460  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y12  156.060  159.570  spare_x10_y12_lo                                                    clk_core  clknet_leaf_150_clk_core  15     290       +18.6           +7.4
spare_x10_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y12  155.952  160.920  spare_x10_y12_hi                                                    -         -                         -      -         -               -
spare_x10_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y12  156.546  161.460  spare_x10_y12_lo                                                    -         -                         -      -         -               -
spare_x10_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y14  116.694  187.110  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x10_y14  117.072  187.650  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y14  117.018  186.840  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x10_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x10_y14  117.234  186.570  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x10_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y14  117.504  186.570  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x10_y14  116.910  187.110  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y14  117.504  187.920  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x10_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x10_y14  117.504  186.300  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x10_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x10_y14  117.288  186.840  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x10_y14  117.288  187.650  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x10_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x10_y14  117.234  187.110  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x10_y14  116.478  187.380  spare_x10_y14_lo                                                    clk_core  clknet_leaf_312_clk_core  15     372       +39.3           +17.3
spare_x10_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x10_y14  117.666  188.190  spare_x10_y14_hi                                                    -         -                         -      -         -               -
spare_x10_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x10_y14  117.342  187.920  spare_x10_y14_lo                                                    -         -                         -      -         -               -
spare_x11_y03_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x11_y03  151.254  52.110   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x11_y03  150.012  51.570   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y03  150.498  51.300   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y03_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y03  151.956  50.490   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y03_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y03  150.444  51.030   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y03  150.930  49.950   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y03  150.930  52.110   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y03_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y03  152.280  51.030   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x11_y03  150.876  51.570   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x11_y03  150.228  51.570   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y03_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x11_y03  150.768  51.300   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x11_y03  148.014  54.540   spare_x11_y03_lo                                                    clk_core  clknet_leaf_395_clk_core  13     929       -1.5            -0.6
spare_x11_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x11_y03  150.876  50.490   spare_x11_y03_hi                                                    -         -                         -      -         -               -
spare_x11_y03_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x11_y03  150.606  52.110   spare_x11_y03_lo                                                    -         -                         -      -         -               -
spare_x11_y05_inv0   INVx2_ASAP7_75t_L    inverter, claimed: read_3                     spare_x11_y05  156.060  75.870   start_clear_read_3_n                                                -         -                         -      -         -               -
spare_x11_y05_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x11_y05  156.168  76.950   spare_x11_y05_hi                                                    -         -                         -      -         -               -
spare_x11_y05_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y05  155.628  75.870   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y05_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y05  155.952  77.490   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y05_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y05  155.628  75.330   spare_x11_y05_hi                                                    -         -                         -      -         -               -
spare_x11_y05_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y05  156.222  75.600   spare_x11_y05_hi                                                    -         -                         -      -         -               -
spare_x11_y05_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y05  155.628  77.490   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y05_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y05  155.628  74.250   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22, claimed: read_3_n                      spare_x11_y05  155.628  76.950   A1:_048503_ A2:start_clear_enable B1:_048527_ B2:spare_x11_y05_hi   -         -                         -      -         -               -
spare_x11_y05_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x11_y05  155.628  74.520   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y05_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x11_y05  155.628  75.600   spare_x11_y05_hi                                                    -         -                         -      -         -               -
spare_x11_y05_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x11_y05  155.628  76.680   spare_x11_y05_lo                                                    clk_core  clknet_leaf_248_clk_core  14     227       -1.9            -2.1
spare_x11_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x11_y05  155.952  75.330   spare_x11_y05_hi                                                    -         -                         -      -         -               -
spare_x11_y05_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x11_y05  156.546  75.600   spare_x11_y05_lo                                                    -         -                         -      -         -               -
spare_x11_y07_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x11_y07  156.546  100.980  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x11_y07  155.628  99.900   spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y07  155.628  101.790  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x11_y07_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x11_y07  155.952  101.520  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x11_y07_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y07  156.222  100.980  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x11_y07  155.628  100.170  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y07  156.168  100.710  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x11_y07_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x11_y07  156.168  101.250  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x11_y07_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x11_y07  155.628  100.710  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x11_y07  155.628  101.250  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x11_y07_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x11_y07  155.628  100.980  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x11_y07  156.708  103.950  spare_x11_y07_lo                                                    clk_core  clknet_leaf_254_clk_core  15     113       -4.4            -2.4
spare_x11_y07_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x11_y07  156.168  100.440  spare_x11_y07_hi                                                    -         -                         -      -         -               -
spare_x11_y07_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x11_y07  155.952  100.170  spare_x11_y07_lo                                                    -         -                         -      -         -               -
spare_x12_y00_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y00  163.836  12.960   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y00  163.404  14.850   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y00  163.458  12.150   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y00_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y00  164.808  13.500   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y00_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y00  164.160  13.500   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y00  162.972  12.960   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y00  162.972  14.040   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y00_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y00  164.484  13.500   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y00_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y00  163.296  12.960   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y00  163.728  13.230   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y00_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y00  162.864  13.500   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y00  163.890  12.690   spare_x12_y00_lo                                                    clk_core  clknet_leaf_219_clk_core  12     1125      -0.4            -0.4
spare_x12_y00_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y00  162.702  13.500   spare_x12_y00_hi                                                    -         -                         -      -         -               -
spare_x12_y00_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y00  163.836  14.580   spare_x12_y00_lo                                                    -         -                         -      -         -               -
spare_x12_y02_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y02  163.512  37.800   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y02  162.864  38.070   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y02  163.890  38.880   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y02_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y02  162.702  38.610   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y02_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y02  163.566  38.880   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y02  163.890  38.070   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y02  164.160  38.340   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y02_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y02  163.404  37.530   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y02_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y02  163.620  38.340   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y02  162.972  38.610   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y02_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y02  163.296  38.070   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y02  162.162  40.500   spare_x12_y02_lo                                                    clk_core  clknet_leaf_239_clk_core  13     1183      -5.9            -4.0
spare_x12_y02_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y02  164.214  38.070   spare_x12_y02_hi                                                    -         -                         -      -         -               -
spare_x12_y02_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y02  162.540  38.610   spare_x12_y02_lo                                                    -         -                         -      -         -               -
spare_x12_y04_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y04  164.052  62.910   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y04  162.810  63.990   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y04  164.538  63.180   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y04_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y04  162.270  63.180   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y04_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y04  163.026  63.990   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y04  164.214  63.180   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y04  163.404  64.800   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y04_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y04  164.268  62.910   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y04_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y04  162.270  63.450   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y04  162.540  63.180   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y04_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y04  163.242  64.260   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y04  164.538  64.260   spare_x12_y04_lo                                                    clk_core  clknet_leaf_246_clk_core  14     471       -1.5            -2.0
spare_x12_y04_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y04  163.512  62.370   spare_x12_y04_hi                                                    -         -                         -      -         -               -
spare_x12_y04_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y04  163.512  62.100   spare_x12_y04_lo                                                    -         -                         -      -         -               -
spare_x12_y06_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y06  163.836  87.480   spare_x12_y06_hi                                                    -         -                         -      -         -               -
spare_x12_y06_inv1   INVx2_ASAP7_75t_L    inverter, claimed: flop_mux_n                 spare_x12_y06  162.486  88.020   start_clear_flop_mux                                                -         -                         -      -         -               -
spare_x12_y06_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y06  162.702  88.020   spare_x12_y06_lo                                                    -         -                         -      -         -               -
spare_x12_y06_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y06  163.026  87.480   spare_x12_y06_lo                                                    -         -                         -      -         -               -
spare_x12_y06_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y06  163.566  88.290   spare_x12_y06_hi                                                    -         -                         -      -         -               -
spare_x12_y06_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y06  163.566  88.830   spare_x12_y06_hi                                                    -         -                         -      -         -               -
spare_x12_y06_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y06  163.566  87.750   spare_x12_y06_lo                                                    -         -                         -      -         -               -
spare_x12_y06_nor1   NOR2x1_ASAP7_75t_L   nor2, claimed: flop_d                         spare_x12_y06  162.972  88.020   A:net6078 B:start_clear_flop_mux_n                                  -         -                         -      -         -               -
spare_x12_y06_aoi22  AOI22x1_ASAP7_75t_L  aoi22, claimed: flop_mux                      spare_x12_y06  162.864  88.830   A1:_056480_ A2:_000339_ B1:_056481_ B2:spare_x12_y06_scan           -         -                         -      -         -               -
spare_x12_y06_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y06  163.296  87.480   spare_x12_y06_lo                                                    -         -                         -      -         -               -
spare_x12_y06_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y06  163.296  88.020   spare_x12_y06_hi                                                    -         -                         -      -         -               -
spare_x12_y06_flop   SDFHx1_ASAP7_75t_R   scan flop, claimed: u_regs.irq_en[3]$_DFF_P_  spare_x12_y06  162.540  89.640   start_clear_flop_d                                                  clk_core  clknet_leaf_253_clk_core  15     66        -2.3            -1.7
spare_x12_y06_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y06  163.890  88.290   spare_x12_y06_hi                                                    -         -                         -      -         -               -
spare_x12_y06_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y06  163.890  88.830   spare_x12_y06_lo                                                    -         -                         -      -         -               -
spare_x12_y08_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y08  163.836  113.400  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y08  162.594  113.670  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y08  163.458  114.480  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y08_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y08  163.134  114.210  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y08_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y08  163.404  114.210  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y08  162.810  113.670  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y08  162.864  113.130  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y08_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y08  162.864  113.940  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y08_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y08  163.188  113.130  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y08  163.188  113.940  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y08_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y08  163.134  113.670  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y08  162.486  113.400  spare_x12_y08_lo                                                    clk_core  clknet_leaf_255_clk_core  15     128       -4.2            -2.6
spare_x12_y08_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y08  162.702  113.130  spare_x12_y08_hi                                                    -         -                         -      -         -               -
spare_x12_y08_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y08  163.296  114.480  spare_x12_y08_lo                                                    -         -                         -      -         -               -
spare_x12_y10_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y10  163.836  137.970  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y10  162.486  138.240  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y10  163.458  139.590  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y10_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y10  163.134  139.320  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y10_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y10  163.674  139.050  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y10  163.404  139.320  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y10  163.080  137.700  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y10_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y10  163.728  139.320  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y10_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y10  163.296  137.970  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y10  163.134  138.780  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y10_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y10  163.296  138.240  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y10  159.408  139.050  spare_x12_y10_lo                                                    clk_core  clknet_leaf_148_clk_core  15     196       +17.5           +6.2
spare_x12_y10_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y10  163.890  138.240  spare_x12_y10_hi                                                    -         -                         -      -         -               -
spare_x12_y10_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y10  163.134  137.970  spare_x12_y10_lo                                                    -         -                         -      -         -               -
spare_x12_y12_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y12  163.836  163.080  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y12  163.188  163.890  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y12  163.728  163.890  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y12_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y12  162.864  163.620  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y12_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y12  163.404  163.890  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y12  162.972  163.350  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y12  163.404  162.810  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y12_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y12  163.404  164.160  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y12_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y12  163.134  163.620  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y12  163.296  163.080  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y12_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y12  163.296  163.350  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y12  162.324  158.220  spare_x12_y12_lo                                                    clk_core  clknet_leaf_152_clk_core  15     316       +16.7           +8.7
spare_x12_y12_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y12  163.890  163.350  spare_x12_y12_hi                                                    -         -                         -      -         -               -
spare_x12_y12_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y12  163.134  163.080  spare_x12_y12_lo                                                    -         -                         -      -         -               -
spare_x12_y14_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y14  163.836  188.730  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y14  163.080  188.730  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y14  163.836  188.190  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y14_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y14  163.026  188.190  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y14_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y14  162.972  188.460  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y14  163.890  188.460  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y14  163.404  187.920  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y14_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y14  163.404  189.000  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y14_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y14  163.296  188.190  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y14  163.296  188.730  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y14_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y14  163.296  188.460  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y14  171.288  186.840  spare_x12_y14_lo                                                    clk_core  clknet_leaf_153_clk_core  15     343       +23.3           +11.0
spare_x12_y14_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y14  162.810  188.460  spare_x12_y14_hi                                                    -         -                         -      -         -               -
spare_x12_y14_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y14  164.214  188.460  spare_x12_y14_lo                                                    -         -                         -      -         -               -
spare_x12_y16_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y16  162.972  200.610  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x12_y16  164.106  201.150  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y16  163.296  200.340  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x12_y16_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x12_y16  163.728  201.420  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x12_y16_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y16  163.296  201.690  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x12_y16  163.728  200.880  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y16  162.810  200.880  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x12_y16_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x12_y16  162.864  201.420  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x12_y16_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x12_y16  163.188  201.420  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x12_y16  163.188  200.610  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x12_y16_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x12_y16  163.134  200.880  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x12_y16  162.756  201.150  spare_x12_y16_lo                                                    clk_core  clknet_leaf_311_clk_core  15     350       +51.0           +26.6
spare_x12_y16_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x12_y16  162.594  201.150  spare_x12_y16_hi                                                    -         -                         -      -         -               -
spare_x12_y16_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x12_y16  163.134  201.690  spare_x12_y16_lo                                                    -         -                         -      -         -               -
spare_x13_y03_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y03  175.716  50.490   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y03  175.986  50.220   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y03  175.932  51.570   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y03_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y03  175.446  50.760   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y03_nand0  NAND2x1_ASAP7_75t_L  nand2, claimed: read_8                        spare_x13_y03  175.932  50.490   A:_058956_ B:net2309                                                -         -                         -      -         -               -
spare_x13_y03_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x13_y03  176.364  51.030   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y03  175.446  51.030   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y03_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y03  176.364  50.760   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y03_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x13_y03  175.824  50.760   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x13_y03  175.824  51.300   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y03_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x13_y03  175.770  51.030   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x13_y03  181.872  52.920   spare_x13_y03_lo                                                    clk_cfg   clknet_leaf_3_clk_cfg     16     69        +1.2            +0.7
spare_x13_y03_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x13_y03  176.256  50.490   spare_x13_y03_hi                                                    -         -                         -      -         -               -
spare_x13_y03_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x13_y03  176.364  51.300   spare_x13_y03_lo                                                    -         -                         -      -         -               -
spare_x13_y05_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y05  176.040  76.950   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y05  175.068  76.140   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y05  175.932  75.060   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y05_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y05  177.120  75.600   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y05_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x13_y05  175.716  76.410   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x13_y05  175.824  76.680   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y05  176.418  75.330   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y05_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y05  176.310  74.790   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y05_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x13_y05  175.122  75.870   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x13_y05  174.582  75.870   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y05_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x13_y05  175.284  76.140   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x13_y05  175.662  75.870   spare_x13_y05_lo                                                    clk_core  clknet_leaf_404_clk_core  14     297       -1.2            +0.5
spare_x13_y05_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x13_y05  175.824  75.330   spare_x13_y05_hi                                                    -         -                         -      -         -               -
spare_x13_y05_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x13_y05  175.932  74.790   spare_x13_y05_lo                                                    -         -                         -      -         -               -
spare_x13_y09_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y09  175.662  126.900  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x13_y09  175.446  126.900  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y09  176.958  126.900  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x13_y09_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x13_y09  175.878  126.630  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x13_y09_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x13_y09  175.770  127.170  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x13_y09  175.878  126.900  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y09  175.446  127.170  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x13_y09_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x13_y09  176.688  126.630  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x13_y09_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x13_y09  176.418  126.900  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x13_y09  176.148  126.630  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x13_y09_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x13_y09  176.310  127.170  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x13_y09  175.608  126.360  spare_x13_y09_lo                                                    clk_core  clknet_leaf_402_clk_core  15     165       +40.5           +21.2
spare_x13_y09_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x13_y09  176.904  127.170  spare_x13_y09_hi                                                    -         -                         -      -         -               -
spare_x13_y09_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x13_y09  177.228  126.900  spare_x13_y09_lo                                                    -         -                         -      -         -               -
spare_x14_y01_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x14_y01  182.736  26.460   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x14_y01  182.790  25.110   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x14_y01  182.682  25.380   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y01_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x14_y01  182.412  25.650   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y01_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x14_y01  182.952  25.380   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x14_y01  182.952  26.460   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x14_y01  182.142  25.920   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y01_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x14_y01  182.412  26.190   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y01_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x14_y01  182.466  25.920   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x14_y01  182.736  26.190   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y01_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x14_y01  182.682  25.650   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x14_y01  176.904  26.460   spare_x14_y01_lo                                                    clk_core  clknet_leaf_237_clk_core  13     6         +1.7            +0.3
spare_x14_y01_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x14_y01  182.574  26.460   spare_x14_y01_hi                                                    -         -                         -      -         -               -
spare_x14_y01_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x14_y01  182.844  26.730   spare_x14_y01_lo                                                    -         -                         -      -         -               -
spare_x14_y13_inv0   INVx2_ASAP7_75t_L    inverter                                      spare_x14_y13  179.334  174.150  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_inv1   INVx2_ASAP7_75t_L    inverter                                      spare_x14_y13  177.174  174.420  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_buf0   BUFx2_ASAP7_75t_L    buffer                                        spare_x14_y13  181.170  173.880  spare_x14_y13_lo                                                    -         -                         -      -         -               -
spare_x14_y13_buf1   BUFx2_ASAP7_75t_L    buffer                                        spare_x14_y13  177.066  174.150  spare_x14_y13_lo                                                    -         -                         -      -         -               -
spare_x14_y13_nand0  NAND2x1_ASAP7_75t_L  nand2                                         spare_x14_y13  179.982  173.880  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_nand1  NAND2x1_ASAP7_75t_L  nand2                                         spare_x14_y13  181.116  174.690  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_nor0   NOR2x1_ASAP7_75t_L   nor2                                          spare_x14_y13  178.146  174.420  spare_x14_y13_lo                                                    -         -                         -      -         -               -
spare_x14_y13_nor1   NOR2x1_ASAP7_75t_L   nor2                                          spare_x14_y13  177.390  174.420  spare_x14_y13_lo                                                    -         -                         -      -         -               -
spare_x14_y13_aoi22  AOI22x1_ASAP7_75t_L  aoi22                                         spare_x14_y13  180.576  174.420  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_oai22  OAI22x1_ASAP7_75t_L  oai22                                         spare_x14_y13  180.576  174.690  spare_x14_y13_lo                                                    -         -                         -      -         -               -
spare_x14_y13_xor    XOR2x2_ASAP7_75t_L   xor2                                          spare_x14_y13  180.576  173.880  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_flop   SDFHx1_ASAP7_75t_R   scan flop                                     spare_x14_y13  177.120  174.690  spare_x14_y13_lo                                                    clk_core  clknet_leaf_406_clk_core  15     325       +52.4           +29.4
spare_x14_y13_tiehi  TIEHIx1_ASAP7_75t_L  tie high                                      spare_x14_y13  180.306  173.880  spare_x14_y13_hi                                                    -         -                         -      -         -               -
spare_x14_y13_tielo  TIELOx1_ASAP7_75t_L  tie low                                       spare_x14_y13  182.196  174.150  spare_x14_y13_lo                                                    -         -                         -      -         -               -
===================  ===================  ============================================  =============  =======  =======  ==================================================================  ========  ========================  =====  ========  ==============  ==============

Release 1.5 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1827 pins of the abstract are release 1.4's in name, direction, use,
layer and shape, in the same order along every edge, and the block is
184.464 by 221.4 um in both releases.

Each table of the models is read in its middle, at release 1.4's index
point, and release 1.5's value is taken at the same point. Moves are
release 1.5 less release 1.4, in ps, and the medians are over every
table of the kind, early and late arcs together. The full lists, sorted
by the size of the move, stay in the work folder (``release_arcs_*.txt``).

========  ====  ============  ===============  =====  ====  ==========================
model     arcs  tables moved  clock to output  setup  hold  largest move
========  ====  ============  ===============  =====  ====  ==========================
func SS   3564  476 of 10700  +0.0             +0.0   +0.0  -2.1, ``fbus_n_data[499]``
func FF   3564  388 of 10700  +0.0             +0.0   +0.0  +1.1, ``fbus_n_data[421]``
shift SS  3560  469 of 10692  +0.0             +0.0   +0.0  -2.1, ``fbus_n_data[499]``
shift FF  3560  383 of 10692  +0.0             +0.0   +0.0  +1.1, ``fbus_n_data[421]``
========  ====  ============  ===============  =====  ====  ==========================

The pins that moved most, each by its largest table:

========  ====================  =======================  ===============  ====  ====  ====
model     pin                   arc                      table            1.4   1.5   move
========  ====================  =======================  ===============  ====  ====  ====
func SS   ``fbus_n_data[499]``  setup from ``clk_core``  fall_constraint  20.7  18.6  -2.1
func SS   ``cfg_wdata[9]``      setup from ``clk_cfg``   rise_constraint  78.4  80.3  +1.9
func SS   ``fbus_n_data[454]``  setup from ``clk_core``  rise_constraint  56.6  58.5  +1.9
func FF   ``fbus_n_data[421]``  setup from ``clk_core``  rise_constraint  -2.3  -1.2  +1.1
func FF   ``fbus_n_data[499]``  setup from ``clk_core``  rise_constraint  -1.3  -2.4  -1.0
func FF   ``fbus_n_data[454]``  setup from ``clk_core``  fall_constraint  4.4   5.5   +1.0
shift SS  ``fbus_n_data[499]``  setup from ``clk_core``  fall_constraint  20.7  18.6  -2.1
shift SS  ``cfg_wdata[9]``      setup from ``clk_cfg``   rise_constraint  78.4  80.3  +1.9
shift SS  ``fbus_n_data[454]``  setup from ``clk_core``  rise_constraint  56.6  58.5  +1.9
shift FF  ``fbus_n_data[421]``  setup from ``clk_core``  rise_constraint  -2.3  -1.2  +1.1
shift FF  ``fbus_n_data[499]``  setup from ``clk_core``  rise_constraint  -1.3  -2.4  -1.0
shift FF  ``fbus_n_data[454]``  setup from ``clk_core``  fall_constraint  4.4   5.5   +1.0
========  ====================  =======================  ===============  ====  ====  ====

The chains hold the same 19621 flip-flops as in release 1.4,
0 of them in another chain than before.
Every chain keeps its length and pattern-out polarity of release 1.4.

The mean ``clk_core`` arrival at the flip-flops, from which the port budgets
count, in functional mode:

======  =======  =======  ========  ============
corner  1.4, ps  1.5, ps  move, ps  within 10 ps
======  =======  =======  ========  ============
SS      225.2    225.2    +0.0      yes
FF      137.4    137.4    +0.0      yes
======  =======  =======  ========  ============
