name,figure,value
maesteg_frm,bench_analysis_cycles,16496
maesteg_frm,bench_workload_end_ns,769462
maesteg_frm,bench_workload_start_ns,557902
maesteg_frm,cell_area_um2,1.05679e+06
maesteg_frm,core_area_um2,3.40794e+06
maesteg_frm,core_aspect,1.60079
maesteg_frm,die_area_um2,3.49079e+06
maesteg_frm,excepted_endpoints,356
maesteg_frm,exceptions,12
maesteg_frm,hold_slack_ns,0.051159
maesteg_frm,max_delays_ns,6.25
maesteg_frm,period_ns,6.25
maesteg_frm,power_mw,25.3053
maesteg_frm,setup_slack_ns,0.015182
maesteg_frm,synth_cells,57380
maesteg_frm,timed_endpoints,36114
maesteg_frm,wire_length_um,3.80365e+06
maesteg_frm_eco,bench_analysis_cycles,16496
maesteg_frm_eco,bench_workload_end_ns,769462
maesteg_frm_eco,bench_workload_start_ns,557902
maesteg_frm_eco,cell_area_um2,1.06071e+06
maesteg_frm_eco,core_area_um2,3.40794e+06
maesteg_frm_eco,core_aspect,1.60079
maesteg_frm_eco,die_area_um2,3.49079e+06
maesteg_frm_eco,eco_cells_added_or_moved,229
maesteg_frm_eco,excepted_endpoints,356
maesteg_frm_eco,exceptions,12
maesteg_frm_eco,hold_slack_ns,0.049629
maesteg_frm_eco,max_delays_ns,6.25
maesteg_frm_eco,period_ns,6.25
maesteg_frm_eco,power_mw,25.3858
maesteg_frm_eco,setup_slack_ns,0.015828
maesteg_frm_eco,synth_cells,57522
maesteg_frm_eco,timed_endpoints,36150
maesteg_frm_eco,wire_length_um,3.83014e+06
