name,figure,value
ime,bench_bist_done_ns,90052
ime,bench_bist_start_ns,31972
ime,bench_cycles_per_macroblock,352
ime,bench_loop_cycles,22
ime,cell_area_um2,619993
ime,core_area_um2,3.06758e+06
ime,die_area_um2,3.07891e+06
ime,excepted_endpoints,828
ime,exceptions,28
ime,hold_slack_ns,0.055636
ime,max_delays_ns,7.5
ime,period_ns,7.5
ime,power_mw,36.2268
ime,setup_slack_ns,0.916941
ime,synth_cells,28964
ime,timed_endpoints,35627
ime,wire_length_um,2.42489e+06
ime_header_qp,bench_bist_done_ns,90052
ime_header_qp,bench_bist_start_ns,31972
ime_header_qp,bench_cycles_per_macroblock,352
ime_header_qp,bench_loop_cycles,22
ime_header_qp,cell_area_um2,620294
ime_header_qp,core_area_um2,3.06758e+06
ime_header_qp,die_area_um2,3.07891e+06
ime_header_qp,excepted_endpoints,832
ime_header_qp,exceptions,28
ime_header_qp,hold_slack_ns,0.05583
ime_header_qp,max_delays_ns,7.5
ime_header_qp,period_ns,7.5
ime_header_qp,power_mw,36.273
ime_header_qp,setup_slack_ns,0.776749
ime_header_qp,synth_cells,29073
ime_header_qp,timed_endpoints,35635
ime_header_qp,wire_length_um,2.43189e+06
