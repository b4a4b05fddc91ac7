name,figure,value
ime,bench_bist_done_ns,90052
ime,bench_bist_start_ns,31972
ime,bench_cycles_per_macroblock,352
ime,bench_loop_cycles,22
ime,cell_area_um2,674412
ime,core_area_um2,3.06758e+06
ime,die_area_um2,3.07891e+06
ime,energy_per_macroblock_nj,52.2338
ime,excepted_endpoints,864
ime,exceptions,32
ime,hold_slack_ns,0.057997
ime,max_delays_ns,7.5
ime,period_ns,7.5
ime,power_mw,19.7855
ime,setup_slack_ns,1.47086
ime,synth_cells,30106
ime,timed_endpoints,35949
ime,wire_length_um,2.69656e+06
ime_160,bench_bist_done_ns,75312
ime_160,bench_bist_start_ns,27072
ime_160,bench_cycles_per_macroblock,352
ime_160,bench_loop_cycles,22
ime_160,cell_area_um2,674412
ime_160,core_area_um2,3.06758e+06
ime_160,die_area_um2,3.07891e+06
ime_160,energy_per_macroblock_nj,51.9292
ime_160,excepted_endpoints,864
ime_160,exceptions,32
ime_160,hold_slack_ns,0.057997
ime_160,max_delays_ns,6.25
ime_160,period_ns,6.25
ime_160,power_mw,23.6042
ime_160,setup_slack_ns,0.760514
ime_160,synth_cells,30106
ime_160,timed_endpoints,35949
ime_160,wire_length_um,2.69656e+06
ime_bist_exit,bench_bist_done_ns,90052
ime_bist_exit,bench_bist_start_ns,31972
ime_bist_exit,bench_cycles_per_macroblock,352
ime_bist_exit,bench_loop_cycles,22
ime_bist_exit,cell_area_um2,674412
ime_bist_exit,core_area_um2,3.06758e+06
ime_bist_exit,die_area_um2,3.07891e+06
ime_bist_exit,energy_per_macroblock_nj,52.2358
ime_bist_exit,excepted_endpoints,864
ime_bist_exit,exceptions,32
ime_bist_exit,hold_slack_ns,0.057997
ime_bist_exit,max_delays_ns,9
ime_bist_exit,period_ns,7.5
ime_bist_exit,power_mw,19.7863
ime_bist_exit,setup_slack_ns,0.224074
ime_bist_exit,synth_cells,30257
ime_bist_exit,timed_endpoints,35949
ime_bist_exit,wire_length_um,2.69677e+06
ime_bist_exit_160,bench_bist_done_ns,75312
ime_bist_exit_160,bench_bist_start_ns,27072
ime_bist_exit_160,bench_cycles_per_macroblock,352
ime_bist_exit_160,bench_loop_cycles,22
ime_bist_exit_160,cell_area_um2,674412
ime_bist_exit_160,core_area_um2,3.06758e+06
ime_bist_exit_160,die_area_um2,3.07891e+06
ime_bist_exit_160,energy_per_macroblock_nj,51.9312
ime_bist_exit_160,excepted_endpoints,864
ime_bist_exit_160,exceptions,32
ime_bist_exit_160,hold_slack_ns,0.057997
ime_bist_exit_160,max_delays_ns,7.75
ime_bist_exit_160,period_ns,6.25
ime_bist_exit_160,power_mw,23.6051
ime_bist_exit_160,setup_slack_ns,0.224074
ime_bist_exit_160,synth_cells,30257
ime_bist_exit_160,timed_endpoints,35949
ime_bist_exit_160,wire_length_um,2.69677e+06
