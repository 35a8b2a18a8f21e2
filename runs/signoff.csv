name,figure,value
ircr,bench_idle_from_ns,1.49866e+06
ircr,bench_idle_to_ns,1.50126e+06
ircr,bench_peak_from_ns,31023
ircr,bench_peak_to_ns,35466
ircr,bench_resolve_cycles,37043
ircr,cell_area_um2,832570
ircr,core_area_um2,2.98306e+06
ircr,die_area_um2,3.0587e+06
ircr,excepted_endpoints,364
ircr,exceptions,16
ircr,hold_slack_ns,0.061672
ircr,max_delays_ns,48.695
ircr,period_ns,8.695
ircr,power_mw,48.9089
ircr,setup_slack_ns,1.12403
ircr,synth_cells,52129
ircr,timed_endpoints,48683
ircr,wire_length_um,2.92075e+06
ircr_130,bench_idle_from_ns,1.32562e+06
ircr_130,bench_idle_to_ns,1.32822e+06
ircr_130,bench_peak_from_ns,27426
ircr_130,bench_peak_to_ns,31356
ircr_130,bench_resolve_cycles,37043
ircr_130,cell_area_um2,833858
ircr_130,core_area_um2,2.98306e+06
ircr_130,die_area_um2,3.0587e+06
ircr_130,excepted_endpoints,360
ircr_130,exceptions,16
ircr_130,hold_slack_ns,0.06741
ircr_130,max_delays_ns,47.692
ircr_130,period_ns,7.692
ircr_130,power_mw,55.9229
ircr_130,setup_slack_ns,0.232482
ircr_130,synth_cells,52587
ircr_130,timed_endpoints,48717
ircr_130,wire_length_um,2.948e+06
ircr_compact,bench_idle_from_ns,1.49866e+06
ircr_compact,bench_idle_to_ns,1.50126e+06
ircr_compact,bench_peak_from_ns,31023
ircr_compact,bench_peak_to_ns,35466
ircr_compact,bench_resolve_cycles,37043
ircr_compact,cell_area_um2,845547
ircr_compact,core_area_um2,2.22235e+06
ircr_compact,die_area_um2,2.28771e+06
ircr_compact,excepted_endpoints,360
ircr_compact,exceptions,16
ircr_compact,hold_slack_ns,0.115769
ircr_compact,max_delays_ns,48.695
ircr_compact,period_ns,8.695
ircr_compact,power_mw,41.5974
ircr_compact,setup_slack_ns,0.589443
ircr_compact,synth_cells,52306
ircr_compact,timed_endpoints,48859
ircr_compact,wire_length_um,2.85353e+06
ircr_drop_irq,bench_idle_from_ns,1.49866e+06
ircr_drop_irq,bench_idle_to_ns,1.50126e+06
ircr_drop_irq,bench_peak_from_ns,31023
ircr_drop_irq,bench_peak_to_ns,35466
ircr_drop_irq,bench_resolve_cycles,37043
ircr_drop_irq,cell_area_um2,837380
ircr_drop_irq,core_area_um2,2.98306e+06
ircr_drop_irq,die_area_um2,3.0587e+06
ircr_drop_irq,excepted_endpoints,360
ircr_drop_irq,exceptions,16
ircr_drop_irq,hold_slack_ns,0.118134
ircr_drop_irq,max_delays_ns,48.695
ircr_drop_irq,period_ns,8.695
ircr_drop_irq,power_mw,49.1832
ircr_drop_irq,setup_slack_ns,0.897985
ircr_drop_irq,synth_cells,52098
ircr_drop_irq,timed_endpoints,48717
ircr_drop_irq,wire_length_um,2.9345e+06
ircr_lp,bench_idle_from_ns,1.49866e+06
ircr_lp,bench_idle_to_ns,1.50126e+06
ircr_lp,bench_peak_from_ns,31023
ircr_lp,bench_peak_to_ns,35466
ircr_lp,bench_resolve_cycles,37043
ircr_lp,cell_area_um2,836565
ircr_lp,core_area_um2,2.98306e+06
ircr_lp,die_area_um2,3.0587e+06
ircr_lp,excepted_endpoints,360
ircr_lp,exceptions,16
ircr_lp,hold_slack_ns,0.053466
ircr_lp,max_delays_ns,48.695
ircr_lp,period_ns,8.695
ircr_lp,power_mw,40.9086
ircr_lp,setup_slack_ns,1.23768
ircr_lp,synth_cells,52264
ircr_lp,timed_endpoints,48837
ircr_lp,wire_length_um,2.98148e+06
ircr_mem,bench_idle_from_ns,1.49866e+06
ircr_mem,bench_idle_to_ns,1.50126e+06
ircr_mem,bench_peak_from_ns,31023
ircr_mem,bench_peak_to_ns,35466
ircr_mem,bench_resolve_cycles,37043
ircr_mem,cell_area_um2,800635
ircr_mem,core_area_um2,2.13372e+06
ircr_mem,die_area_um2,2.19777e+06
ircr_mem,excepted_endpoints,360
ircr_mem,exceptions,16
ircr_mem,hold_slack_ns,0.097455
ircr_mem,max_delays_ns,48.695
ircr_mem,period_ns,8.695
ircr_mem,power_mw,40.2966
ircr_mem,setup_slack_ns,0.510235
ircr_mem,synth_cells,51419
ircr_mem,timed_endpoints,45089
ircr_mem,wire_length_um,2.3952e+06
