name,figure,value
bp_partition,bench_updates_per_cycle,28.77
bp_partition,cell_area_um2,271291
bp_partition,core_area_um2,1.03817e+06
bp_partition,die_area_um2,1.0563e+06
bp_partition,excepted_endpoints,0
bp_partition,exceptions,4
bp_partition,hold_slack_ns,0.102576
bp_partition,period_ns,8
bp_partition,power_mw,49.7686
bp_partition,setup_slack_ns,0.526681
bp_partition,synth_cells,11333
bp_partition,timed_endpoints,10810
bp_partition,wire_length_um,785930
