name,figure,value
tdc_chip,bench_burst_drain_cycles,8
tdc_chip,bench_events_per_1000_cycles,1000
tdc_chip,cell_area_um2,775123
tdc_chip,core_area_um2,2.43023e+06
tdc_chip,die_area_um2,5.11664e+06
tdc_chip,excepted_endpoints,19072
tdc_chip,exceptions,34
tdc_chip,hold_slack_ns,0.046878
tdc_chip,max_delays_ns,68.51
tdc_chip,multicycles,-1
tdc_chip,period_ns,8.51
tdc_chip,power_mw,76.9038
tdc_chip,setup_slack_ns,0
tdc_chip,synth_cells,33310
tdc_chip,timed_endpoints,44481
tdc_chip,wire_length_um,2.14366e+06
tdc_chip_eco1,bench_burst_drain_cycles,8
tdc_chip_eco1,bench_events_per_1000_cycles,1000
tdc_chip_eco1,cell_area_um2,774934
tdc_chip_eco1,core_area_um2,2.43023e+06
tdc_chip_eco1,die_area_um2,5.11664e+06
tdc_chip_eco1,excepted_endpoints,19072
tdc_chip_eco1,exceptions,34
tdc_chip_eco1,hold_slack_ns,0.066957
tdc_chip_eco1,max_delays_ns,68.51
tdc_chip_eco1,multicycles,-1
tdc_chip_eco1,period_ns,8.51
tdc_chip_eco1,power_mw,76.9547
tdc_chip_eco1,setup_slack_ns,0
tdc_chip_eco1,synth_cells,33254
tdc_chip_eco1,timed_endpoints,44481
tdc_chip_eco1,wire_length_um,2.14947e+06
