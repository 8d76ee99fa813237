name,figure,value
hre_chip-func,bench_busy_line_end_ns,1.52982e+06
hre_chip-func,bench_busy_line_start_ns,1.44788e+06
hre_chip-func,bench_cycles,191655
hre_chip-func,bench_fill_time_idle,2049
hre_chip-func,bench_lines_per_s,12204.1
hre_chip-func,bench_load_end_ns,1.11562e+06
hre_chip-func,bench_shift_end_ns,79680
hre_chip-func,bench_shift_start_ns,32480
hre_chip-func,cell_area_um2,543269
hre_chip-func,core_area_um2,2.85566e+06
hre_chip-func,die_area_um2,6.1009e+06
hre_chip-func,excepted_endpoints,14751
hre_chip-func,exceptions,30
hre_chip-func,hold_slack_ns,0.076434
hre_chip-func,max_delays_ns,10
hre_chip-func,multicycles,10
hre_chip-func,period_ns,10
hre_chip-func,power_mw,40.4183
hre_chip-func,setup_slack_ns,0.492488
hre_chip-func,synth_cells,31321
hre_chip-func,timed_endpoints,39879
hre_chip-func,wire_length_um,2.00438e+06
hre_chip-shift,bench_busy_line_end_ns,1.52982e+06
hre_chip-shift,bench_busy_line_start_ns,1.44788e+06
hre_chip-shift,bench_cycles,160696
hre_chip-shift,bench_fill_time_idle,2049
hre_chip-shift,bench_lines_per_s,12204.1
hre_chip-shift,bench_load_end_ns,1.11562e+06
hre_chip-shift,bench_shift_end_ns,79680
hre_chip-shift,bench_shift_start_ns,32480
hre_chip-shift,cell_area_um2,543269
hre_chip-shift,core_area_um2,2.85566e+06
hre_chip-shift,die_area_um2,6.1009e+06
hre_chip-shift,excepted_endpoints,14751
hre_chip-shift,exceptions,30
hre_chip-shift,hold_slack_ns,0.076434
hre_chip-shift,max_delays_ns,10
hre_chip-shift,multicycles,10
hre_chip-shift,period_ns,10
hre_chip-shift,power_mw,32.5398
hre_chip-shift,setup_slack_ns,0.492488
hre_chip-shift,synth_cells,31321
hre_chip-shift,timed_endpoints,39879
hre_chip-shift,wire_length_um,2.00438e+06
hre_chip_eco-func,bench_busy_line_end_ns,1.55432e+06
hre_chip_eco-func,bench_busy_line_start_ns,1.47238e+06
hre_chip_eco-func,bench_cycles,194105
hre_chip_eco-func,bench_lines_per_s,12204.1
hre_chip_eco-func,bench_load_end_ns,1.14012e+06
hre_chip_eco-func,bench_shift_end_ns,79680
hre_chip_eco-func,bench_shift_start_ns,32480
hre_chip_eco-func,cell_area_um2,539142
hre_chip_eco-func,core_area_um2,2.85566e+06
hre_chip_eco-func,die_area_um2,6.1009e+06
hre_chip_eco-func,excepted_endpoints,9703
hre_chip_eco-func,exceptions,28
hre_chip_eco-func,hold_slack_ns,0.026364
hre_chip_eco-func,max_delays_ns,10
hre_chip_eco-func,multicycles,3
hre_chip_eco-func,period_ns,10
hre_chip_eco-func,power_mw,39.5517
hre_chip_eco-func,setup_slack_ns,0.975776
hre_chip_eco-func,synth_cells,30469
hre_chip_eco-func,timed_endpoints,39674
hre_chip_eco-func,wire_length_um,1.98101e+06
hre_chip_eco-shift,bench_busy_line_end_ns,1.55432e+06
hre_chip_eco-shift,bench_busy_line_start_ns,1.47238e+06
hre_chip_eco-shift,bench_cycles,9987
hre_chip_eco-shift,bench_lines_per_s,12204.1
hre_chip_eco-shift,bench_load_end_ns,1.14012e+06
hre_chip_eco-shift,bench_shift_end_ns,79680
hre_chip_eco-shift,bench_shift_start_ns,32480
hre_chip_eco-shift,cell_area_um2,539142
hre_chip_eco-shift,core_area_um2,2.85566e+06
hre_chip_eco-shift,die_area_um2,6.1009e+06
hre_chip_eco-shift,excepted_endpoints,9703
hre_chip_eco-shift,exceptions,28
hre_chip_eco-shift,hold_slack_ns,0.026364
hre_chip_eco-shift,max_delays_ns,10
hre_chip_eco-shift,multicycles,3
hre_chip_eco-shift,period_ns,10
hre_chip_eco-shift,power_mw,34.9703
hre_chip_eco-shift,setup_slack_ns,0.975776
hre_chip_eco-shift,synth_cells,30469
hre_chip_eco-shift,timed_endpoints,39674
hre_chip_eco-shift,wire_length_um,1.98101e+06
hre_chip_r12-func,bench_busy_line_end_ns,1.52982e+06
hre_chip_r12-func,bench_busy_line_start_ns,1.44788e+06
hre_chip_r12-func,bench_cycles,191655
hre_chip_r12-func,bench_fill_time_idle,2049
hre_chip_r12-func,bench_lines_per_s,12204.1
hre_chip_r12-func,bench_load_end_ns,1.11562e+06
hre_chip_r12-func,bench_shift_end_ns,79680
hre_chip_r12-func,bench_shift_start_ns,32480
hre_chip_r12-func,cell_area_um2,540229
hre_chip_r12-func,core_area_um2,2.85566e+06
hre_chip_r12-func,die_area_um2,6.1009e+06
hre_chip_r12-func,excepted_endpoints,9735
hre_chip_r12-func,exceptions,28
hre_chip_r12-func,hold_slack_ns,0.025842
hre_chip_r12-func,max_delays_ns,10
hre_chip_r12-func,multicycles,3
hre_chip_r12-func,period_ns,10
hre_chip_r12-func,power_mw,39.617
hre_chip_r12-func,setup_slack_ns,0.975509
hre_chip_r12-func,synth_cells,30515
hre_chip_r12-func,timed_endpoints,39759
hre_chip_r12-func,wire_length_um,1.99654e+06
hre_chip_r12-shift,bench_busy_line_end_ns,1.52982e+06
hre_chip_r12-shift,bench_busy_line_start_ns,1.44788e+06
hre_chip_r12-shift,bench_cycles,160696
hre_chip_r12-shift,bench_fill_time_idle,2049
hre_chip_r12-shift,bench_lines_per_s,12204.1
hre_chip_r12-shift,bench_load_end_ns,1.11562e+06
hre_chip_r12-shift,bench_shift_end_ns,79680
hre_chip_r12-shift,bench_shift_start_ns,32480
hre_chip_r12-shift,cell_area_um2,540229
hre_chip_r12-shift,core_area_um2,2.85566e+06
hre_chip_r12-shift,die_area_um2,6.1009e+06
hre_chip_r12-shift,excepted_endpoints,9735
hre_chip_r12-shift,exceptions,28
hre_chip_r12-shift,hold_slack_ns,0.025842
hre_chip_r12-shift,max_delays_ns,10
hre_chip_r12-shift,multicycles,3
hre_chip_r12-shift,period_ns,10
hre_chip_r12-shift,power_mw,35.0158
hre_chip_r12-shift,setup_slack_ns,0.975509
hre_chip_r12-shift,synth_cells,30515
hre_chip_r12-shift,timed_endpoints,39759
hre_chip_r12-shift,wire_length_um,1.99654e+06
hre_chip_r21-func,bench_busy_line_end_ns,1.52982e+06
hre_chip_r21-func,bench_busy_line_start_ns,1.44788e+06
hre_chip_r21-func,bench_cycles,191655
hre_chip_r21-func,bench_fill_time_idle,2049
hre_chip_r21-func,bench_lines_per_s,12204.1
hre_chip_r21-func,bench_load_end_ns,1.11562e+06
hre_chip_r21-func,bench_shift_end_ns,79680
hre_chip_r21-func,bench_shift_start_ns,32480
hre_chip_r21-func,cell_area_um2,543269
hre_chip_r21-func,core_area_um2,2.85566e+06
hre_chip_r21-func,die_area_um2,6.1009e+06
hre_chip_r21-func,excepted_endpoints,14767
hre_chip_r21-func,exceptions,30
hre_chip_r21-func,hold_slack_ns,0.076434
hre_chip_r21-func,max_delays_ns,10
hre_chip_r21-func,multicycles,10
hre_chip_r21-func,period_ns,10
hre_chip_r21-func,power_mw,40.426
hre_chip_r21-func,setup_slack_ns,0.491891
hre_chip_r21-func,synth_cells,31312
hre_chip_r21-func,timed_endpoints,39903
hre_chip_r21-func,wire_length_um,2.02099e+06
hre_chip_r21-shift,bench_busy_line_end_ns,1.52982e+06
hre_chip_r21-shift,bench_busy_line_start_ns,1.44788e+06
hre_chip_r21-shift,bench_cycles,160696
hre_chip_r21-shift,bench_fill_time_idle,2049
hre_chip_r21-shift,bench_lines_per_s,12204.1
hre_chip_r21-shift,bench_load_end_ns,1.11562e+06
hre_chip_r21-shift,bench_shift_end_ns,79680
hre_chip_r21-shift,bench_shift_start_ns,32480
hre_chip_r21-shift,cell_area_um2,543269
hre_chip_r21-shift,core_area_um2,2.85566e+06
hre_chip_r21-shift,die_area_um2,6.1009e+06
hre_chip_r21-shift,excepted_endpoints,14767
hre_chip_r21-shift,exceptions,30
hre_chip_r21-shift,hold_slack_ns,0.076434
hre_chip_r21-shift,max_delays_ns,10
hre_chip_r21-shift,multicycles,10
hre_chip_r21-shift,period_ns,10
hre_chip_r21-shift,power_mw,32.5643
hre_chip_r21-shift,setup_slack_ns,0.491891
hre_chip_r21-shift,synth_cells,31312
hre_chip_r21-shift,timed_endpoints,39903
hre_chip_r21-shift,wire_length_um,2.02099e+06
hre_chip_r22-func,bench_busy_line_end_ns,1.52982e+06
hre_chip_r22-func,bench_busy_line_start_ns,1.44788e+06
hre_chip_r22-func,bench_cycles,191655
hre_chip_r22-func,bench_fill_time_idle,2049
hre_chip_r22-func,bench_lines_per_s,12204.1
hre_chip_r22-func,bench_load_end_ns,1.11562e+06
hre_chip_r22-func,bench_shift_end_ns,79680
hre_chip_r22-func,bench_shift_start_ns,32480
hre_chip_r22-func,cell_area_um2,543269
hre_chip_r22-func,core_area_um2,2.85566e+06
hre_chip_r22-func,die_area_um2,6.1009e+06
hre_chip_r22-func,excepted_endpoints,14767
hre_chip_r22-func,exceptions,30
hre_chip_r22-func,hold_slack_ns,0.076434
hre_chip_r22-func,max_delays_ns,10
hre_chip_r22-func,multicycles,10
hre_chip_r22-func,period_ns,10
hre_chip_r22-func,power_mw,40.4358
hre_chip_r22-func,setup_slack_ns,0.491401
hre_chip_r22-func,synth_cells,31389
hre_chip_r22-func,timed_endpoints,39903
hre_chip_r22-func,wire_length_um,2.02579e+06
hre_chip_r22-shift,bench_busy_line_end_ns,1.52982e+06
hre_chip_r22-shift,bench_busy_line_start_ns,1.44788e+06
hre_chip_r22-shift,bench_cycles,160696
hre_chip_r22-shift,bench_fill_time_idle,2049
hre_chip_r22-shift,bench_lines_per_s,12204.1
hre_chip_r22-shift,bench_load_end_ns,1.11562e+06
hre_chip_r22-shift,bench_shift_end_ns,79680
hre_chip_r22-shift,bench_shift_start_ns,32480
hre_chip_r22-shift,cell_area_um2,543269
hre_chip_r22-shift,core_area_um2,2.85566e+06
hre_chip_r22-shift,die_area_um2,6.1009e+06
hre_chip_r22-shift,excepted_endpoints,14767
hre_chip_r22-shift,exceptions,30
hre_chip_r22-shift,hold_slack_ns,0.076434
hre_chip_r22-shift,max_delays_ns,10
hre_chip_r22-shift,multicycles,10
hre_chip_r22-shift,period_ns,10
hre_chip_r22-shift,power_mw,32.5685
hre_chip_r22-shift,setup_slack_ns,0.491401
hre_chip_r22-shift,synth_cells,31389
hre_chip_r22-shift,timed_endpoints,39903
hre_chip_r22-shift,wire_length_um,2.02579e+06
