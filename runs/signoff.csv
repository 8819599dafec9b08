name,figure,value
sru,bench_cycles,110555
sru,bench_luma_px_per_cycle,2.857
sru,bench_steady_end_ns,74482.3
sru,bench_steady_start_ns,28420.8
sru,cell_area_um2,21385.7
sru,core_area_um2,64966.4
sru,core_aspect_ratio,1.60134
sru,die_area_um2,66102.8
sru,excepted_endpoints,140
sru,exceptions,9
sru,hold_slack_ns,0.010558
sru,max_delays_ns,0.714
sru,period_ns,0.714
sru,power_mw,207.734
sru,setup_slack_ns,0.003855
sru,synth_cells,100480
sru,timed_endpoints,139239
sru,wire_length_um,1.01769e+06
sru_compact,bench_cycles,110555
sru_compact,bench_luma_px_per_cycle,2.857
sru_compact,bench_steady_end_ns,74482.3
sru_compact,bench_steady_start_ns,28420.8
sru_compact,cell_area_um2,21716.8
sru_compact,core_area_um2,56016.1
sru_compact,core_aspect_ratio,1.60462
sru_compact,die_area_um2,57072
sru_compact,excepted_endpoints,140
sru_compact,exceptions,9
sru_compact,hold_slack_ns,0.005041
sru_compact,max_delays_ns,0.714
sru_compact,period_ns,0.714
sru_compact,power_mw,210.324
sru_compact,setup_slack_ns,0.003624
sru_compact,synth_cells,100434
sru_compact,timed_endpoints,139244
sru_compact,wire_length_um,1.05132e+06
sru_eco1,bench_cycles,110555
sru_eco1,bench_luma_px_per_cycle,2.857
sru_eco1,bench_steady_end_ns,74482.3
sru_eco1,bench_steady_start_ns,28420.8
sru_eco1,cell_area_um2,21388.1
sru_eco1,core_area_um2,64966.4
sru_eco1,core_aspect_ratio,1.60134
sru_eco1,die_area_um2,66102.8
sru_eco1,excepted_endpoints,140
sru_eco1,exceptions,9
sru_eco1,hold_slack_ns,0.005661
sru_eco1,max_delays_ns,0.714
sru_eco1,period_ns,0.714
sru_eco1,power_mw,207.738
sru_eco1,setup_slack_ns,0.003636
sru_eco1,synth_cells,100434
sru_eco1,timed_endpoints,139244
sru_eco1,wire_length_um,1.01952e+06
sru_eco2,bench_cycles,110555
sru_eco2,bench_luma_px_per_cycle,2.857
sru_eco2,bench_roi70_luma_px_per_cycle,2.353
sru_eco2,bench_roi70_plain_luma_px_per_cycle,2.934
sru_eco2,bench_steady_end_ns,74482.3
sru_eco2,bench_steady_start_ns,28420.8
sru_eco2,cell_area_um2,21716.8
sru_eco2,core_area_um2,56016.1
sru_eco2,core_aspect_ratio,1.60462
sru_eco2,die_area_um2,57072
sru_eco2,excepted_endpoints,140
sru_eco2,exceptions,9
sru_eco2,hold_slack_ns,0.004893
sru_eco2,max_delays_ns,0.714
sru_eco2,period_ns,0.714
sru_eco2,power_mw,210.33
sru_eco2,setup_slack_ns,0.003899
sru_eco2,synth_cells,100746
sru_eco2,timed_endpoints,139260
sru_eco2,wire_length_um,1.05347e+06
sru_lp,bench_cycles,110555
sru_lp,bench_luma_px_per_cycle,2.857
sru_lp,bench_roi70_luma_px_per_cycle,2.353
sru_lp,bench_roi70_plain_luma_px_per_cycle,2.934
sru_lp,bench_steady_end_ns,74482.3
sru_lp,bench_steady_start_ns,28420.8
sru_lp,cell_area_um2,20277.8
sru_lp,core_area_um2,56016.1
sru_lp,core_aspect_ratio,1.60462
sru_lp,die_area_um2,57072
sru_lp,excepted_endpoints,140
sru_lp,exceptions,9
sru_lp,hold_slack_ns,0.006115
sru_lp,max_delays_ns,0.714
sru_lp,period_ns,0.714
sru_lp,power_mw,121.348
sru_lp,setup_slack_ns,0.000143
sru_lp,synth_cells,100332
sru_lp,timed_endpoints,139336
sru_lp,wire_length_um,1.00433e+06
sru_overlap,bench_cycles,1.47228e+06
sru_overlap,bench_luma_px_per_cycle,2.8559
sru_overlap,bench_roi70_in_stripe_luma_px_per_cycle,2.353
sru_overlap,bench_roi70_plain_in_stripe_luma_px_per_cycle,2.934
sru_overlap,bench_roi70_plain_luma_px_per_cycle,2.926
sru_overlap,bench_roi70_plain_stripe_idle_cycles,64
sru_overlap,bench_roi70_plain_stripe_period_cycles,708692
sru_overlap,bench_steady_end_ns,532738
sru_overlap,bench_steady_start_ns,14315
sru_overlap,bench_stripe_idle_cycles,64
sru_overlap,bench_stripe_period_cycles,726082
sru_overlap,cell_area_um2,20531.7
sru_overlap,core_area_um2,56016.1
sru_overlap,core_aspect_ratio,1.60462
sru_overlap,die_area_um2,57072
sru_overlap,excepted_endpoints,140
sru_overlap,exceptions,9
sru_overlap,hold_slack_ns,0.006872
sru_overlap,max_delays_ns,0.714
sru_overlap,period_ns,0.714
sru_overlap,power_mw,132.674
sru_overlap,setup_slack_ns,0.009423
sru_overlap,synth_cells,101389
sru_overlap,timed_endpoints,140353
sru_overlap,wire_length_um,999545
