# Global route congestion of a placed design

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

# Route with the flow's layers and adjustments, and draw the congestion over the macros and pads
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30
gui::show "source $flow_dir/picture_congestion.tcl" false
