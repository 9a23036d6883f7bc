name,figure,value
tdc_chip,bench_burst_drain_cycles,8
tdc_chip,bench_events_per_1000_cycles,1000
tdc_chip,cell_area_um2,785766
tdc_chip,core_area_um2,2.43023e+06
tdc_chip,die_area_um2,5.11664e+06
tdc_chip,excepted_endpoints,19222
tdc_chip,exceptions,34
tdc_chip,hold_slack_ns,0.040488
tdc_chip,max_delays_ns,68.51
tdc_chip,multicycles,-1
tdc_chip,period_ns,8.51
tdc_chip,power_mw,78.6498
tdc_chip,setup_slack_ns,0
tdc_chip,synth_cells,32467
tdc_chip,timed_endpoints,44926
tdc_chip,wire_length_um,2.13803e+06
tdc_chip_133,bench_burst_drain_cycles,8
tdc_chip_133,bench_events_per_1000_cycles,1000
tdc_chip_133,cell_area_um2,785766
tdc_chip_133,core_area_um2,2.43023e+06
tdc_chip_133,die_area_um2,5.11664e+06
tdc_chip_133,excepted_endpoints,19222
tdc_chip_133,exceptions,34
tdc_chip_133,hold_slack_ns,0.040488
tdc_chip_133,max_delays_ns,76.01
tdc_chip_133,multicycles,-1
tdc_chip_133,period_ns,7.5
tdc_chip_133,power_mw,83.6722
tdc_chip_133,setup_slack_ns,0
tdc_chip_133,synth_cells,32467
tdc_chip_133,timed_endpoints,44926
tdc_chip_133,wire_length_um,2.13803e+06
tdc_chip_133_eco2,bench_burst_drain_cycles,8
tdc_chip_133_eco2,bench_events_per_1000_cycles,1000
tdc_chip_133_eco2,cell_area_um2,788999
tdc_chip_133_eco2,core_area_um2,2.43023e+06
tdc_chip_133_eco2,die_area_um2,5.11664e+06
tdc_chip_133_eco2,excepted_endpoints,19072
tdc_chip_133_eco2,exceptions,34
tdc_chip_133_eco2,hold_slack_ns,0.086721
tdc_chip_133_eco2,max_delays_ns,76.01
tdc_chip_133_eco2,multicycles,-1
tdc_chip_133_eco2,period_ns,7.5
tdc_chip_133_eco2,power_mw,82.633
tdc_chip_133_eco2,setup_slack_ns,0
tdc_chip_133_eco2,synth_cells,33312
tdc_chip_133_eco2,timed_endpoints,44481
tdc_chip_133_eco2,wire_length_um,2.13489e+06
tdc_chip_compact,bench_burst_drain_cycles,8
tdc_chip_compact,bench_events_per_1000_cycles,1000
tdc_chip_compact,cell_area_um2,785445
tdc_chip_compact,core_area_um2,2.0787e+06
tdc_chip_compact,die_area_um2,4.59674e+06
tdc_chip_compact,excepted_endpoints,19222
tdc_chip_compact,exceptions,34
tdc_chip_compact,hold_slack_ns,0.046701
tdc_chip_compact,max_delays_ns,68.51
tdc_chip_compact,multicycles,-1
tdc_chip_compact,period_ns,8.51
tdc_chip_compact,power_mw,78.7252
tdc_chip_compact,setup_slack_ns,0
tdc_chip_compact,synth_cells,32467
tdc_chip_compact,timed_endpoints,44926
tdc_chip_compact,wire_length_um,2.22203e+06
tdc_chip_compact_133,bench_burst_drain_cycles,8
tdc_chip_compact_133,bench_events_per_1000_cycles,1000
tdc_chip_compact_133,cell_area_um2,785445
tdc_chip_compact_133,core_area_um2,2.0787e+06
tdc_chip_compact_133,die_area_um2,4.59674e+06
tdc_chip_compact_133,excepted_endpoints,19222
tdc_chip_compact_133,exceptions,34
tdc_chip_compact_133,hold_slack_ns,0.046701
tdc_chip_compact_133,max_delays_ns,76.01
tdc_chip_compact_133,multicycles,-1
tdc_chip_compact_133,period_ns,7.5
tdc_chip_compact_133,power_mw,83.7431
tdc_chip_compact_133,setup_slack_ns,0
tdc_chip_compact_133,synth_cells,32467
tdc_chip_compact_133,timed_endpoints,44926
tdc_chip_compact_133,wire_length_um,2.22203e+06
tdc_chip_eco2,bench_burst_drain_cycles,8
tdc_chip_eco2,bench_events_per_1000_cycles,1000
tdc_chip_eco2,cell_area_um2,788999
tdc_chip_eco2,core_area_um2,2.43023e+06
tdc_chip_eco2,die_area_um2,5.11664e+06
tdc_chip_eco2,excepted_endpoints,19072
tdc_chip_eco2,exceptions,34
tdc_chip_eco2,hold_slack_ns,0.086721
tdc_chip_eco2,max_delays_ns,68.51
tdc_chip_eco2,multicycles,-1
tdc_chip_eco2,period_ns,8.51
tdc_chip_eco2,power_mw,77.7194
tdc_chip_eco2,setup_slack_ns,0
tdc_chip_eco2,synth_cells,33312
tdc_chip_eco2,timed_endpoints,44481
tdc_chip_eco2,wire_length_um,2.13489e+06
