# Views of the routed layout ahead of the ECO, whose first round reads this SPEF, one corner a session
# A timing model written with several corners loaded takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the chip level.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
read_db $::env(VIEW_INPUT)
set block [ord::get_db_block]

# Parasitics from the kit's extraction rules, which hold one corner, so one
# SPEF serves every corner's model.
set spef_file $view_dir/$design.spef
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef_file
} else {
  read_spef $spef_file
}

# The mode's constraints after the tree, as the layout resolves them
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
if {$corner eq "slow"} {
  write_sdc $view_dir/${design}_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# Functional timing model, written without the SDC's input driver, which
# would count into every arc from a port
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# Abstract and pin order
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

set die [$block getDieArea]
set pin_order [open $view_dir/${design}_pins.txt w]
puts $pin_order [format "%-20s %-6s %-9s %10s %10s" Port Edge Layer "X (um)" "Y (um)"]
set rows {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list [plain_name $bterm] $edge [[$box getTechLayer] getName] [um $x] [um $y] $along]
}
foreach edge {north east south west} {
  foreach row [lsort -index 5 -integer [lsearch -all -inline -index 1 $rows $edge]] {
    puts $pin_order [format "%-20s %-6s %-9s %10.3f %10.3f" {*}[lrange $row 0 4]]
  }
}
close $pin_order
