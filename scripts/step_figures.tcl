# Figures of one flow stage for the step records: cells, area, worst setup and hold at one corner
# usage: STEP_DB=... STEP_CORNER=slow|fast [STEP_MODE=func] openroad -exit scripts/step_figures.tcl

source flow/settings.tcl
source scripts/parasitics.tcl

foreach name {STEP_DB STEP_CORNER} {
  if {![info exists ::env($name)]} {
    puts "STEP FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(STEP_CORNER)
set mode [expr {[info exists ::env(STEP_MODE)] ? $::env(STEP_MODE) : "func"}]

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(STEP_DB)
# Ideal clocks until the tree is built
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_dsp_trunk_0] ne "NULL"}]
source sdc/sonora_$mode.sdc
set parasitics [load_parasitics $corner "" /tmp/step_figures_[pid].spef]

# Standard cells without fill, taps and antenna diodes
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {fill|antenna|tap} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "STEP %s %s %s: %d cells, %.0f um2, setup %.3f ns, hold %.3f ns (%s)" \
  [file tail $::env(STEP_DB)] $mode $corner $cells $area $setup $hold $parasitics]
