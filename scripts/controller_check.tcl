# Clock controller check on a scan-inserted netlist: test-mode entry and exit, pulse counts and widths
# usage: tclsh scripts/controller_check.tcl NETLIST [CHAIN_LIST] [-fault dsp_gate_bypassed|dsp_count_ignored|afe_gate_bypassed|afe_count_ignored]

source [file join [file dirname [info script]] gatesim.tcl]
set tag CONTROLLER

set faults {dsp_gate_bypassed dsp_count_ignored afe_gate_bypassed afe_count_ignored}
set fault ""
set positional {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-fault"} {
    set fault [lindex $argv [incr index]]
    if {$fault ni $faults} {
      fail "-fault takes one of $faults"
    }
  } else {
    lappend positional $word
  }
}
lassign $positional netlist chain_file
if {$netlist eq ""} {
  fail "usage: tclsh scripts/controller_check.tcl NETLIST \[CHAIN_LIST\] \[-fault NAME\]"
}
if {$chain_file eq ""} {
  set chain_file [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]/scan_chains.txt
}
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

# Where each pulse-count flop sits in its chain
set chains [read_chains $chain_file]
set plusargs {}
foreach domain {dsp afe} {
  set found 0
  dict for {chain members} $chains {
    set position [lsearch -exact $members u_occ_$domain.u_count_flop]
    if {$position >= 0} {
      lappend plusargs +${domain}_chain=$chain +${domain}_position=$position
      puts "u_occ_$domain.u_count_flop is flop $position of chain $chain"
      incr found
    }
  }
  if {$found != 1} {
    fail "u_occ_$domain.u_count_flop is in $found chains"
  }
}

# Pin-to-net map of one instance
proc connections {text name} {
  lassign [instance_span $text $name] start end
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} [string range $text $start $end]] {
    dict set pins $pin [string trim $net]
  }
  return $pins
}

# Every load of a net moves to another net, except on the instances named
# and on scan inputs, which keep the chain whole. Replacements go from the
# end of the text backwards, so that the spans found first stay valid.
proc move_loads {text net new_net keep} {
  if {[string index $new_net 0] eq "\\"} {
    append new_net " "
  }
  set escaped [regex_quote $net]
  set spans [lmap name $keep {instance_span $text $name}]
  set loads {}
  foreach {match pin} [regexp -all -inline -indices "\\.(\\w+)\\(\\s*$escaped\\s*\\)" $text] {
    lassign $match start end
    set pin [string range $text {*}$pin]
    set inside 0
    foreach span $spans {
      if {$start >= [lindex $span 0] && $start <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside && $pin ne "SCD"} {
      lappend loads [list $start $end $pin]
    }
  }
  if {[llength $loads] == 0} {
    fail "net $net has no load to move"
  }
  foreach load [lreverse $loads] {
    lassign $load start end pin
    set text [string replace $text $start $end ".$pin\($new_net\)"]
  }
  puts "moved [llength $loads] loads of $net to $new_net"
  return $text
}

# Faults, planted in a copy of the netlist: the pulse gate's output joined
# to its clock input, or the count flop's value replaced by 0 wherever the
# controller reads it.
set name controller/[file rootname [file tail $netlist]]
if {$fault ne ""} {
  set text [read_text $netlist]
  set domain [lindex [split $fault _] 0]
  if {[string match *gate_bypassed $fault]} {
    set gate u_occ_$domain.u_pulse_gate
    set pins [connections $text $gate]
    set text [move_loads $text [dict get $pins GCLK] [dict get $pins CLK] [list $gate]]
  } else {
    set flop u_occ_$domain.u_count_flop
    set pins [connections $text $flop]
    set text [move_loads $text [dict get $pins Q] "1'b0" [list $flop]]
  }
  set name controller_$fault/[file rootname [file tail $netlist]]
  file mkdir $check_dir/$name
  set netlist $check_dir/$name/netlist.v
  write_text $netlist $text
  puts "fault planted: $fault"
}

set bench [list tests/controller/controller_tb.v tests/controller/pulse_monitor.v]
exit [expr {[simulate $name $bench $netlist $plusargs] ? 0 : 1}]
