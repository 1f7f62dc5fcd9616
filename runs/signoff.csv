name,figure,value
bp_partition,bench_updates_per_cycle,28.77
bp_partition,cell_area_um2,271071
bp_partition,core_area_um2,1.04404e+06
bp_partition,die_area_um2,1.0624e+06
bp_partition,excepted_endpoints,0
bp_partition,exceptions,4
bp_partition,hold_slack_ns,0.09509
bp_partition,period_ns,8
bp_partition,power_mw,49.7787
bp_partition,setup_slack_ns,0.654458
bp_partition,synth_cells,11333
bp_partition,timed_endpoints,10810
bp_partition,wire_length_um,776212
bp_partition_133,bench_updates_per_cycle,28.77
bp_partition_133,cell_area_um2,271108
bp_partition_133,core_area_um2,1.04404e+06
bp_partition_133,die_area_um2,1.0624e+06
bp_partition_133,excepted_endpoints,0
bp_partition_133,exceptions,4
bp_partition_133,hold_slack_ns,0.0951
bp_partition_133,period_ns,7.5
bp_partition_133,power_mw,52.6013
bp_partition_133,setup_slack_ns,0.173082
bp_partition_133,synth_cells,11371
bp_partition_133,timed_endpoints,10506
bp_partition_133,wire_length_um,776665
bp_partition_read_skip,bench_updates_per_cycle,28.77
bp_partition_read_skip,cell_area_um2,272160
bp_partition_read_skip,core_area_um2,1.04404e+06
bp_partition_read_skip,die_area_um2,1.0624e+06
bp_partition_read_skip,excepted_endpoints,0
bp_partition_read_skip,exceptions,4
bp_partition_read_skip,hold_slack_ns,0.095098
bp_partition_read_skip,period_ns,8
bp_partition_read_skip,power_mw,30.8192
bp_partition_read_skip,setup_slack_ns,0.654617
bp_partition_read_skip,synth_cells,11409
bp_partition_read_skip,timed_endpoints,10522
bp_partition_read_skip,wire_length_um,780102
bp_partition_read_skip_133,bench_updates_per_cycle,28.77
bp_partition_read_skip_133,cell_area_um2,272160
bp_partition_read_skip_133,core_area_um2,1.04404e+06
bp_partition_read_skip_133,die_area_um2,1.0624e+06
bp_partition_read_skip_133,excepted_endpoints,0
bp_partition_read_skip_133,exceptions,4
bp_partition_read_skip_133,hold_slack_ns,0.095098
bp_partition_read_skip_133,period_ns,7.5
bp_partition_read_skip_133,power_mw,32.5792
bp_partition_read_skip_133,setup_slack_ns,0.171799
bp_partition_read_skip_133,synth_cells,11409
bp_partition_read_skip_133,timed_endpoints,10522
bp_partition_read_skip_133,wire_length_um,780102
bp_partition_reset_window,bench_updates_per_cycle,28.77
bp_partition_reset_window,cell_area_um2,272160
bp_partition_reset_window,core_area_um2,1.04404e+06
bp_partition_reset_window,die_area_um2,1.0624e+06
bp_partition_reset_window,excepted_endpoints,0
bp_partition_reset_window,exceptions,4
bp_partition_reset_window,hold_slack_ns,0.095098
bp_partition_reset_window,period_ns,8
bp_partition_reset_window,power_mw,30.4798
bp_partition_reset_window,setup_slack_ns,0.654617
bp_partition_reset_window,synth_cells,11409
bp_partition_reset_window,timed_endpoints,10522
bp_partition_reset_window,wire_length_um,780102
bp_partition_reset_window_133,bench_updates_per_cycle,28.77
bp_partition_reset_window_133,cell_area_um2,272160
bp_partition_reset_window_133,core_area_um2,1.04404e+06
bp_partition_reset_window_133,die_area_um2,1.0624e+06
bp_partition_reset_window_133,excepted_endpoints,0
bp_partition_reset_window_133,exceptions,4
bp_partition_reset_window_133,hold_slack_ns,0.095098
bp_partition_reset_window_133,period_ns,7.5
bp_partition_reset_window_133,power_mw,32.3023
bp_partition_reset_window_133,setup_slack_ns,0.171799
bp_partition_reset_window_133,synth_cells,11409
bp_partition_reset_window_133,timed_endpoints,10522
bp_partition_reset_window_133,wire_length_um,780102
bp_partition_sram_idle,bench_updates_per_cycle,28.77
bp_partition_sram_idle,cell_area_um2,271108
bp_partition_sram_idle,core_area_um2,1.04404e+06
bp_partition_sram_idle,die_area_um2,1.0624e+06
bp_partition_sram_idle,excepted_endpoints,0
bp_partition_sram_idle,exceptions,4
bp_partition_sram_idle,hold_slack_ns,0.0951
bp_partition_sram_idle,period_ns,8
bp_partition_sram_idle,power_mw,49.7795
bp_partition_sram_idle,setup_slack_ns,0.654707
bp_partition_sram_idle,synth_cells,11371
bp_partition_sram_idle,timed_endpoints,10506
bp_partition_sram_idle,wire_length_um,776665
bp_partition_wide_grid,bench_updates_per_cycle,28.77
bp_partition_wide_grid,cell_area_um2,272160
bp_partition_wide_grid,core_area_um2,1.04404e+06
bp_partition_wide_grid,die_area_um2,1.0624e+06
bp_partition_wide_grid,excepted_endpoints,0
bp_partition_wide_grid,exceptions,4
bp_partition_wide_grid,hold_slack_ns,0.095098
bp_partition_wide_grid,period_ns,8
bp_partition_wide_grid,power_mw,30.8192
bp_partition_wide_grid,setup_slack_ns,0.654617
bp_partition_wide_grid,synth_cells,11409
bp_partition_wide_grid,timed_endpoints,10522
bp_partition_wide_grid,wire_length_um,780102
bp_partition_wide_grid_133,bench_updates_per_cycle,28.77
bp_partition_wide_grid_133,cell_area_um2,272160
bp_partition_wide_grid_133,core_area_um2,1.04404e+06
bp_partition_wide_grid_133,die_area_um2,1.0624e+06
bp_partition_wide_grid_133,excepted_endpoints,0
bp_partition_wide_grid_133,exceptions,4
bp_partition_wide_grid_133,hold_slack_ns,0.095098
bp_partition_wide_grid_133,period_ns,7.5
bp_partition_wide_grid_133,power_mw,32.5792
bp_partition_wide_grid_133,setup_slack_ns,0.171799
bp_partition_wide_grid_133,synth_cells,11409
bp_partition_wide_grid_133,timed_endpoints,10522
bp_partition_wide_grid_133,wire_length_um,780102
rata_bp,bench_updates_per_cycle,28.77
rata_bp,cell_area_um2,604193
rata_bp,core_area_um2,1.63142e+06
rata_bp,die_area_um2,6.13767e+06
rata_bp,excepted_endpoints,346
rata_bp,exceptions,12
rata_bp,hold_slack_ns,0.12646
rata_bp,max_delays_ns,8
rata_bp,period_ns,8
rata_bp,power_mw,261.115
rata_bp,setup_slack_ns,0.612445
rata_bp,synth_cells,24181
rata_bp,timed_endpoints,25635
rata_bp,wire_length_um,2.78751e+06
rata_bp_133,bench_updates_per_cycle,28.77
rata_bp_133,cell_area_um2,604239
rata_bp_133,core_area_um2,1.63142e+06
rata_bp_133,die_area_um2,6.13767e+06
rata_bp_133,excepted_endpoints,346
rata_bp_133,exceptions,12
rata_bp_133,hold_slack_ns,0.12646
rata_bp_133,max_delays_ns,7.5
rata_bp_133,period_ns,7.5
rata_bp_133,power_mw,276.186
rata_bp_133,setup_slack_ns,0.112425
rata_bp_133,synth_cells,24181
rata_bp_133,timed_endpoints,25288
rata_bp_133,wire_length_um,2.78861e+06
rata_bp_read_skip,bench_updates_per_cycle,28.77
rata_bp_read_skip,cell_area_um2,604239
rata_bp_read_skip,core_area_um2,1.63142e+06
rata_bp_read_skip,die_area_um2,6.13767e+06
rata_bp_read_skip,excepted_endpoints,346
rata_bp_read_skip,exceptions,12
rata_bp_read_skip,hold_slack_ns,0.12646
rata_bp_read_skip,max_delays_ns,8
rata_bp_read_skip,period_ns,8
rata_bp_read_skip,power_mw,185.279
rata_bp_read_skip,setup_slack_ns,0.612424
rata_bp_read_skip,synth_cells,24181
rata_bp_read_skip,timed_endpoints,25288
rata_bp_read_skip,wire_length_um,2.78861e+06
rata_bp_read_skip_133,bench_updates_per_cycle,28.77
rata_bp_read_skip_133,cell_area_um2,604239
rata_bp_read_skip_133,core_area_um2,1.63142e+06
rata_bp_read_skip_133,die_area_um2,6.13767e+06
rata_bp_read_skip_133,excepted_endpoints,346
rata_bp_read_skip_133,exceptions,12
rata_bp_read_skip_133,hold_slack_ns,0.12646
rata_bp_read_skip_133,max_delays_ns,7.5
rata_bp_read_skip_133,period_ns,7.5
rata_bp_read_skip_133,power_mw,196.097
rata_bp_read_skip_133,setup_slack_ns,0.112425
rata_bp_read_skip_133,synth_cells,24181
rata_bp_read_skip_133,timed_endpoints,25288
rata_bp_read_skip_133,wire_length_um,2.78861e+06
rata_bp_reset_window,bench_updates_per_cycle,28.77
rata_bp_reset_window,cell_area_um2,613708
rata_bp_reset_window,core_area_um2,1.63142e+06
rata_bp_reset_window,die_area_um2,6.13767e+06
rata_bp_reset_window,excepted_endpoints,348
rata_bp_reset_window,exceptions,12
rata_bp_reset_window,hold_slack_ns,0.071441
rata_bp_reset_window,max_delays_ns,8
rata_bp_reset_window,period_ns,8
rata_bp_reset_window,power_mw,183.872
rata_bp_reset_window,setup_slack_ns,0.612424
rata_bp_reset_window,synth_cells,24286
rata_bp_reset_window,timed_endpoints,25436
rata_bp_reset_window,wire_length_um,2.85091e+06
rata_bp_reset_window_133,bench_updates_per_cycle,28.77
rata_bp_reset_window_133,cell_area_um2,613708
rata_bp_reset_window_133,core_area_um2,1.63142e+06
rata_bp_reset_window_133,die_area_um2,6.13767e+06
rata_bp_reset_window_133,excepted_endpoints,348
rata_bp_reset_window_133,exceptions,12
rata_bp_reset_window_133,hold_slack_ns,0.071441
rata_bp_reset_window_133,max_delays_ns,7.5
rata_bp_reset_window_133,period_ns,7.5
rata_bp_reset_window_133,power_mw,195.039
rata_bp_reset_window_133,setup_slack_ns,0.112425
rata_bp_reset_window_133,synth_cells,24286
rata_bp_reset_window_133,timed_endpoints,25436
rata_bp_reset_window_133,wire_length_um,2.85091e+06
rata_bp_sram_idle,bench_updates_per_cycle,28.77
rata_bp_sram_idle,cell_area_um2,604239
rata_bp_sram_idle,core_area_um2,1.63142e+06
rata_bp_sram_idle,die_area_um2,6.13767e+06
rata_bp_sram_idle,excepted_endpoints,346
rata_bp_sram_idle,exceptions,12
rata_bp_sram_idle,hold_slack_ns,0.12646
rata_bp_sram_idle,max_delays_ns,8
rata_bp_sram_idle,period_ns,8
rata_bp_sram_idle,power_mw,261.121
rata_bp_sram_idle,setup_slack_ns,0.612424
rata_bp_sram_idle,synth_cells,24181
rata_bp_sram_idle,timed_endpoints,25288
rata_bp_sram_idle,wire_length_um,2.78861e+06
rata_bp_wide_grid,bench_updates_per_cycle,28.77
rata_bp_wide_grid,cell_area_um2,604239
rata_bp_wide_grid,core_area_um2,1.63142e+06
rata_bp_wide_grid,die_area_um2,6.13767e+06
rata_bp_wide_grid,excepted_endpoints,346
rata_bp_wide_grid,exceptions,12
rata_bp_wide_grid,hold_slack_ns,0.12646
rata_bp_wide_grid,max_delays_ns,8
rata_bp_wide_grid,period_ns,8
rata_bp_wide_grid,power_mw,185.279
rata_bp_wide_grid,setup_slack_ns,0.612424
rata_bp_wide_grid,synth_cells,24181
rata_bp_wide_grid,timed_endpoints,25288
rata_bp_wide_grid,wire_length_um,2.78861e+06
rata_bp_wide_grid_133,bench_updates_per_cycle,28.77
rata_bp_wide_grid_133,cell_area_um2,604239
rata_bp_wide_grid_133,core_area_um2,1.63142e+06
rata_bp_wide_grid_133,die_area_um2,6.13767e+06
rata_bp_wide_grid_133,excepted_endpoints,346
rata_bp_wide_grid_133,exceptions,12
rata_bp_wide_grid_133,hold_slack_ns,0.12646
rata_bp_wide_grid_133,max_delays_ns,7.5
rata_bp_wide_grid_133,period_ns,7.5
rata_bp_wide_grid_133,power_mw,196.097
rata_bp_wide_grid_133,setup_slack_ns,0.112425
rata_bp_wide_grid_133,synth_cells,24181
rata_bp_wide_grid_133,timed_endpoints,25288
rata_bp_wide_grid_133,wire_length_um,2.78861e+06
