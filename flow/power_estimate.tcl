# Power of a flow stage's database on the workload, before routing
# usage: ESTIMATE_STEP=netlist|power ESTIMATE_DB=stage.odb ESTIMATE_DIR=folder [ESTIMATE_ACTIVITY=activity.tsv] [ESTIMATE_SPEF=...] \
#        openroad -exit flow/power_estimate.tcl

source flow/settings.tcl
source scripts/power_activity.tcl

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {ESTIMATE_STEP ESTIMATE_DB ESTIMATE_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ESTIMATE_DB)]} {
  fail "cannot read $::env(ESTIMATE_DB)"
}
set out_dir $::env(ESTIMATE_DIR)
file mkdir $out_dir

# Slow corner, as the sign-off's power. The timer takes no activity through
# a clocked output arc, so on our copies of the memories' Liberty those arcs
# become combinational, and the read data nets keep the workload's activity.
read_liberty $cell_lib(slow)
foreach master $sram_masters {
  set input [open [sram_lib $master slow] r]
  set text [read $input]
  close $input
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set output [open $out_dir/$master.lib w]
  puts -nonewline $output $text
  close $output
  read_liberty $out_dir/$master.lib
}
read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]

# The workload is simulated on this very netlist.
if {$::env(ESTIMATE_STEP) eq "netlist"} {
  write_verilog $out_dir/netlist.v
  puts "POWER NETLIST $out_dir/netlist.v"
  exit 0
}

if {![info exists ::env(ESTIMATE_ACTIVITY)] || ![file readable $::env(ESTIMATE_ACTIVITY)]} {
  fail "no activity to read"
}

# Once the tree is built, only the ports' drivers and loads come from the
# constraints, as in the sign-off's power, so that no clock runs at its SDC
# rate where the workload stops it. Before the tree the clocks are defined
# and ideal, so that every register's clock pin takes the simulated activity
# with an ideal edge, and not the slew of one unbuffered net of thousands of
# pins.
set tree_built [expr {[$block findInst clk_dsp_trunk_0] ne "NULL"}]
if {$tree_built} {
  source sdc/sonora_common.sdc
} else {
  set ::clock_tree_built 0
  source $sdc_file
}

# Wires estimated from placement, with the platform's layer values. A SPEF
# in ESTIMATE_SPEF takes their place, to part the estimate's error between
# wires and activity on a routed layout.
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ESTIMATE_SPEF)] 1]
  read_spef $::env(ESTIMATE_SPEF)
  sta::set_path_divider /
} else {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers end]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set annotated [read_power_activity $::env(ESTIMATE_ACTIVITY)]
puts "activity on $annotated pins"

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ ""} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table

# Pins left to the timer's own propagation would make the estimate a guess.
if {$unannotated > 0.01 * $pins} {
  fail "the workload gives $unannotated of $pins connected pins no activity"
}
puts [format "POWER ESTIMATE %s: %d of %d connected pins annotated" $out_dir/instances.tsv [expr {$pins - $unannotated}] $pins]
