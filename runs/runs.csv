run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
01_delay_line_taps,floorplan (failed),,,,,,
02_delay_line_loads,place,-6.024,,-9.714,0.099,,
03_placement_repair before,place,-1.221,,-9.765,0.099,,
03_placement_repair after,place,0.000,0.000,-9.765,0.099,,
04_placement_repair_full_rtl before,place,-0.435,,-0.540,0.100,,782489
04_placement_repair_full_rtl after,place,0.000,0.000,-0.399,0.099,,782489
05_uplink_port_cells,place,0.000,0.000,-0.547,0.099,,785590
06_early_signoff_port_delays,place,0.000,0.000,-0.548,0.099,,777819
07_fifo_depth_trial depth 4,synthesis,,,,,,2398017
07_fifo_depth_trial depth 2,synthesis,,,,,,2359107
