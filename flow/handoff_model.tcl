# Timing model of the chip at one corner

# Load only this corner's libraries, so that the model takes that corner's delays alone
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}

# Time the routed layout on this corner's parasitics
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the model
write_timing_model -library_name tdc_chip_$corner $::env(LIBERTY)

# Give the I/O supply the voltage of this corner's pad library, since the writer gives every
# supply the core's
set handle [open $platform/lib/sg13g2_io_$io_corner.lib]
set pads [read $handle]
close $handle
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $pads -> io_volts]} {
    error "Handoff: no iovdd voltage in sg13g2_io_$io_corner.lib"
}
set handle [open $::env(LIBERTY)]
set model [read $handle]
close $handle
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $model "voltage_map(\"IOVDD\", $io_volts)" model]} {
    error "Handoff: the model has no IOVDD voltage map"
}
set handle [open $::env(LIBERTY) w]
puts -nonewline $handle $model
close $handle
puts "Handoff: wrote $::env(LIBERTY) at $cell_corner, I/O supply at $io_volts V"
