# One mode's constraints written out as the hand-off writes them, from a netlist
# usage: VIEW_NETLIST=... VIEW_MODE=func|shift|capture VIEW_FILE=... SONORA_MHZ=... sta -no_splash -exit tests/grade/grade_views.tcl

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design sonora
read_sdc sdc/sonora_$::env(VIEW_MODE).sdc
write_sdc $::env(VIEW_FILE)
