# Synthesis of tdc_chip
#
# gatesyn tools/synth.tcl RTL_DIR OUT_DIR [THREADS], from the repository root.

lassign $argv rtl_dir out_dir threads
if {$threads eq ""} { set threads 8 }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner: cells first for the units, then pads, then SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
source $platform/setRC.tcl

# Keep pads out of the logic, and leave clock gates, latches and the platform's barred cells alone
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1}

# Keep every register of the RTL, in its own polarity, so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top tdc_chip [lsort [glob $rtl_dir/*.v]]

# Optimize across modules, but name every cell after the module that it serves
set_keep_hierarchy -all -across
link_design

# Keep every pad, the scan inputs' too, which nothing reads before the chains are stitched
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

# Keep the clock gates even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir constraints constraints/func.sdc
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/tdc_chip.v
