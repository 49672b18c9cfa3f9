name,figure,value
grus_swa,bench_lanes,16
grus_swa,bench_workload_cycles,82502
grus_swa,cell_area_um2,12800.5
grus_swa,core_area_um2,39968.3
grus_swa,die_area_um2,40840.3
grus_swa,excepted_endpoints,1128
grus_swa,exceptions,15
grus_swa,hold_slack_ns,0.004716
grus_swa,max_delays_ns,0.8888
grus_swa,period_ns,0.8888
grus_swa,power_mw,94.7889
grus_swa,setup_slack_ns,0.019891
grus_swa,sustained_throughput_pct,99.2946
grus_swa,synth_cells,61836
grus_swa,timed_endpoints,83498
grus_swa,wire_length_um,703775
grus_swa_1200,bench_lanes,16
grus_swa_1200,bench_workload_cycles,82502
grus_swa_1200,cell_area_um2,12473.6
grus_swa_1200,core_area_um2,39968.3
grus_swa_1200,die_area_um2,40840.3
grus_swa_1200,excepted_endpoints,1144
grus_swa_1200,exceptions,15
grus_swa_1200,hold_slack_ns,0.006353
grus_swa_1200,max_delays_ns,0.8333
grus_swa_1200,period_ns,0.8333
grus_swa_1200,power_mw,98.3549
grus_swa_1200,setup_slack_ns,0.011841
grus_swa_1200,sustained_throughput_pct,99.2946
grus_swa_1200,synth_cells,62254
grus_swa_1200,timed_endpoints,83514
grus_swa_1200,wire_length_um,696910
grus_swa_cfg_ack,bench_lanes,16
grus_swa_cfg_ack,bench_workload_cycles,82502
grus_swa_cfg_ack,cell_area_um2,12496.5
grus_swa_cfg_ack,core_area_um2,39968.3
grus_swa_cfg_ack,die_area_um2,40840.3
grus_swa_cfg_ack,excepted_endpoints,1148
grus_swa_cfg_ack,exceptions,15
grus_swa_cfg_ack,hold_slack_ns,0.006033
grus_swa_cfg_ack,max_delays_ns,0.8888
grus_swa_cfg_ack,period_ns,0.8888
grus_swa_cfg_ack,power_mw,93.4882
grus_swa_cfg_ack,setup_slack_ns,0.000302
grus_swa_cfg_ack,sustained_throughput_pct,99.2946
grus_swa_cfg_ack,synth_cells,61417
grus_swa_cfg_ack,timed_endpoints,83676
grus_swa_cfg_ack,wire_length_um,692205
grus_swa_irq_enable,bench_lanes,16
grus_swa_irq_enable,bench_workload_cycles,82502
grus_swa_irq_enable,cell_area_um2,12812.9
grus_swa_irq_enable,core_area_um2,39968.3
grus_swa_irq_enable,die_area_um2,40840.3
grus_swa_irq_enable,excepted_endpoints,1150
grus_swa_irq_enable,exceptions,15
grus_swa_irq_enable,hold_slack_ns,0.004716
grus_swa_irq_enable,max_delays_ns,0.8888
grus_swa_irq_enable,period_ns,0.8888
grus_swa_irq_enable,power_mw,94.7957
grus_swa_irq_enable,setup_slack_ns,0.019738
grus_swa_irq_enable,sustained_throughput_pct,99.2946
grus_swa_irq_enable,synth_cells,61675
grus_swa_irq_enable,timed_endpoints,83517
grus_swa_irq_enable,wire_length_um,705594
grus_swa_recovery,bench_lanes,16
grus_swa_recovery,bench_workload_cycles,82502
grus_swa_recovery,cell_area_um2,12371.8
grus_swa_recovery,core_area_um2,39968.3
grus_swa_recovery,die_area_um2,40840.3
grus_swa_recovery,excepted_endpoints,1144
grus_swa_recovery,exceptions,15
grus_swa_recovery,hold_slack_ns,0.007865
grus_swa_recovery,max_delays_ns,0.8888
grus_swa_recovery,period_ns,0.8888
grus_swa_recovery,power_mw,93.1673
grus_swa_recovery,setup_slack_ns,0.005975
grus_swa_recovery,sustained_throughput_pct,99.2946
grus_swa_recovery,synth_cells,61675
grus_swa_recovery,timed_endpoints,83514
grus_swa_recovery,wire_length_um,694101
grus_swa_spares,bench_lanes,16
grus_swa_spares,bench_workload_cycles,82502
grus_swa_spares,cell_area_um2,12494.1
grus_swa_spares,core_area_um2,39968.3
grus_swa_spares,die_area_um2,40840.3
grus_swa_spares,excepted_endpoints,1144
grus_swa_spares,exceptions,15
grus_swa_spares,hold_slack_ns,0.007969
grus_swa_spares,max_delays_ns,0.8888
grus_swa_spares,period_ns,0.8888
grus_swa_spares,power_mw,93.4352
grus_swa_spares,setup_slack_ns,0.002237
grus_swa_spares,sustained_throughput_pct,99.2946
grus_swa_spares,synth_cells,61675
grus_swa_spares,timed_endpoints,83670
grus_swa_spares,wire_length_um,696696
grus_swa_start_clear,bench_lanes,16
grus_swa_start_clear,bench_workload_cycles,82502
grus_swa_start_clear,cell_area_um2,12494.1
grus_swa_start_clear,core_area_um2,39968.3
grus_swa_start_clear,die_area_um2,40840.3
grus_swa_start_clear,excepted_endpoints,1148
grus_swa_start_clear,exceptions,15
grus_swa_start_clear,hold_slack_ns,0.007971
grus_swa_start_clear,max_delays_ns,0.8888
grus_swa_start_clear,period_ns,0.8888
grus_swa_start_clear,power_mw,93.4357
grus_swa_start_clear,setup_slack_ns,0.002237
grus_swa_start_clear,sustained_throughput_pct,99.2946
grus_swa_start_clear,synth_cells,61140
grus_swa_start_clear,timed_endpoints,83672
grus_swa_start_clear,wire_length_um,696804
