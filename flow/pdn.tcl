# Power grid: Metal1 rails and TopMetal1 straps, and a grid over each
# memory that crosses its Metal4 supply pins with Metal5

source flow/common.tcl
read_stage $build_dir/2_scan.odb
set block [ord::get_db_block]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal1 runs east-west like Metal5, so the rails join the
# TopMetal1 straps directly. Metal5 straps across the core would only
# block the stacked vias of the other net, so Metal5 is kept for the
# memories and the signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid. The supply pins are Metal4 bars over the whole height for
# VSS!, and split between VDD! near the pin edge and VDDARRAY! beyond it.
# VDD stripes 10, 54 and 98 um from the lower edge cross both VDD pins in
# either orientation of every memory here, and VSS stripes lie between.
define_pdn_grid -macro -name memories -voltage_domains CORE -cells $sram_masters -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 4.0 -pitch 44.0 -spacing 18.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Every net must reach its straps from every pin.
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the sign-off's drop analysis: the chip's TopMetal2 is
# assumed to cross every other strap of each net every source pitch.
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [um [$wire yMin]] [um [$wire yMax]]]
      }
    }
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps] index [lsearch -all $straps *] {
    lassign $strap x bottom top
    if {$index % 2 == 1} {
      continue
    }
    for {set y [expr {$bottom + $source_pitch / 2.0}]} {$y < $top} {set y [expr {$y + $source_pitch}]} {
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $sources

stage_done $build_dir/2_pdn.odb
