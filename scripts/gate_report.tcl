# Register groups' clock gates of one mode and corner: enable slack at the gate, and hold on links between gated and other leaves
# usage: GATE_DB=... GATE_MODE=func|capture|shift GATE_CORNER=slow|fast GATE_REPORT=... [GATE_SPEF=...] \
#        [GATE_HOLD_LIMIT=ns] openroad -exit scripts/gate_report.tcl

source flow/settings.tcl
source scripts/parasitics.tcl

proc fail {message} {
  puts "GATES FAIL: $message"
  exit 1
}

foreach name {GATE_DB GATE_MODE GATE_CORNER GATE_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set hold_limit [expr {[info exists ::env(GATE_HOLD_LIMIT)] ? $::env(GATE_HOLD_LIMIT) : 0.0}]

read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
source sdc/sonora_$mode.sdc
set given [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : ""}]
set parasitics [load_parasitics $corner $given [file rootname $::env(GATE_REPORT)].spef]
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# The gate, if any, above each clock net of the clk_dsp tree: the walk goes
# up through buffers to the first clock gate or to the tap.
set gate_of_net [dict create]
proc gate_above {net} {
  if {[dict exists $::gate_of_net [$net getName]]} {
    return [dict get $::gate_of_net [$net getName]]
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set gate [plain_name $inst]
    } elseif {[string match sg13g2_buf_* $master] && [$net getName] ne "clk_dsp_tap"} {
      set gate [gate_above [[$inst findITerm A] getNet]]
    }
  }
  dict set ::gate_of_net [$net getName] $gate
  return $gate
}

# Flip-flops by the gate above them. Lane and noise-estimator branches are
# gated as a whole and count apart from the register groups.
set groups [dict create]
set gated_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} {
    continue
  }
  if {![[$inst getMaster] isSequential] || ![regexp {^clk_dsp} [[$clock getNet] getName]]} {
    continue
  }
  set gate [gate_above [$clock getNet]]
  if {$gate ne "" && ![regexp {^u_(lane\[\d+\]|noise)\.u_gate\.} $gate]} {
    dict lappend groups $gate [plain_name $inst]
    lappend gated_flops [plain_name $inst]
  } else {
    lappend other_flops [plain_name $inst]
  }
}
if {[dict size $groups] == 0} {
  fail "no register group's clock gate found"
}

set report [open $::env(GATE_REPORT) w]
puts $report "Clock gates of register groups, $mode mode, $corner corner ($parasitics)"
puts $report ""
puts $report [format "%-44s %6s %9s %9s %9s" Gate Flops "CLK (ns)" "Flops(ns)" "Enable"]
set failures 0
dict for {gate flops} $groups {
  set clock_pin [get_pins $gate/CLK]
  set gate_arrival [get_property $clock_pin arrival_max_rise]
  set arrivals [lmap flop $flops {get_property [get_pins $flop/CLK] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set path [find_timing_paths -path_delay max -to [get_pins $gate/GATE]]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  if {$slack eq "none" || ($mode ne "shift" && $corner eq "slow" && $slack < 0)} {
    incr failures
  }
  puts $report [format "%-44s %6d %9.3f %9.3f %9s" $gate [llength $flops] $gate_arrival $mean $slack]
}

# Hold on every link that starts or ends on a group's flip-flop and crosses
# to a flip-flop under another gate or none, scan links included in shift
proc worst_hold {from to} {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
puts $report ""
puts $report [format "%-44s %12s %12s" Gate "Hold in" "Hold out"]
set worst ""
dict for {gate flops} $groups {
  set members [get_cells $flops]
  set others [lmap flop $gated_flops {expr {[lsearch -exact $flops $flop] < 0 ? $flop : [continue]}}]
  set outside [get_cells [concat $other_flops $others]]
  set into [worst_hold $outside $members]
  set out_of [worst_hold $members $outside]
  foreach slack [list $into $out_of] {
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    if {$slack ne "" && $slack < $hold_limit} {
      incr failures
    }
  }
  puts $report [format "%-44s %12s %12s" $gate [expr {$into eq "" ? "none" : [format %.3f $into]}] \
    [expr {$out_of eq "" ? "none" : [format %.3f $out_of]}]]
}
close $report
puts [exec cat $::env(GATE_REPORT)]
if {$failures > 0} {
  fail "$failures gates with a negative enable slack, no enable path or hold under $hold_limit ns on a crossing link"
}
puts [format "GATES PASS: %d gates, %d flip-flops, worst crossing hold %.3f ns, %s mode, %s corner" \
  [dict size $groups] [llength $gated_flops] $worst $mode $corner]
