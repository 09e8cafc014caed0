# Scan shift simulation through every chain of a stitched netlist
# usage: tclsh scripts/scan_shift.tcl NETLIST [CHAIN_LIST] [-gates GATE_LIST] [-cut CHAIN | -swap CHAIN]

source [file join [file dirname [info script]] gatesim.tcl]
set tag SCAN

set cut ""
set swap ""
set gate_list ""
set positional {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-cut"} {
    set cut [lindex $argv [incr index]]
  } elseif {$word eq "-gates"} {
    set gate_list [lindex $argv [incr index]]
    if {$gate_list eq ""} {
      fail "-gates needs a gate list"
    }
  } elseif {$word eq "-swap"} {
    set swap [lindex $argv [incr index]]
  } else {
    lappend positional $word
  }
}
lassign $positional netlist chain_file
if {$netlist eq ""} {
  fail "usage: tclsh scripts/scan_shift.tcl NETLIST \[CHAIN_LIST\] \[-gates GATE_LIST\] \[-cut CHAIN | -swap CHAIN\]"
}
if {$chain_file eq ""} {
  set chain_file [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]/scan_chains.txt
}
set chains [read_chains $chain_file]
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
set text [read_text $netlist]

# Every scan flop of the netlist must sit in exactly one chain.
set listed [dict create]
dict for {chain members} $chains {
  foreach name $members {
    if {[dict exists $listed $name]} {
      fail "$name is listed in chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
  }
}
set scan_flops [regexp -all -inline -line {^\s*sg13g2_sdf\w+\s+\\?(\S+)} $text]

# Spares that a metal-only change uses, from the cell lines of its gate list
set used_spares [dict create]
if {$gate_list ne ""} {
  if {![file readable $gate_list]} {
    fail "cannot read the gate list $gate_list"
  }
  set registers {}
  foreach line [split [read_text $gate_list] \n] {
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    switch -- [lindex $fields 0] {
      "" {}
      cell {
        if {[llength $fields] < 3 || ![string match spare_* [lindex $fields 1]]} {
          fail "unparsed line in $gate_list: $line"
        }
        foreach pair [lrange $fields 3 end] {
          if {![regexp {^\w+=\S+$} $pair]} {
            fail "unparsed line in $gate_list: $line"
          }
        }
        dict set used_spares [lindex $fields 1] [lindex $fields 2]
      }
      move {
        if {[llength $fields] != 4} {
          fail "unparsed line in $gate_list: $line"
        }
      }
      register {
        if {[llength $fields] != 3} {
          fail "unparsed line in $gate_list: $line"
        }
        lappend registers [lindex $fields 2]
      }
      reroute {
        if {[llength $fields] != 2} {
          fail "unparsed line in $gate_list: $line"
        }
      }
      default {
        fail "unparsed line in $gate_list: $line"
      }
    }
  }
  if {[dict size $used_spares] == 0} {
    fail "$gate_list uses no spare"
  }
  dict for {name master} $used_spares {
    if {![regexp -line "^\\s*[regex_quote $master]\\s+\\\\?[regex_quote $name]\\s" $text]} {
      fail "$name is not a $master in $netlist"
    }
  }
  foreach name $registers {
    if {![dict exists $used_spares $name] || ![string match sg13g2_sdf* [dict get $used_spares $name]]} {
      fail "register line of $gate_list names $name, which is no used spare flop"
    }
  }
  puts "[dict size $used_spares] spares used as in $gate_list"
}

# Spare flip-flops keep their clock tied low and belong to no chain, unless
# the change uses them, and then they shift like any other flop.
set chained_flops {}
set chained_spares 0
foreach {match name} $scan_flops {
  if {![string match spare_* $name]} {
    lappend chained_flops $match $name
  } elseif {[dict exists $used_spares $name]} {
    lappend chained_flops $match $name
    if {[dict exists $listed $name]} {
      incr chained_spares
    }
  } elseif {[dict exists $listed $name]} {
    fail "spare flop $name is listed in chain [dict get $listed $name]"
  }
}
if {$gate_list ne ""} {
  puts "[dict size $listed] flops on the chains, $chained_spares of them used spares"
}
set scan_flops $chained_flops
set unlisted {}
foreach {match name} $scan_flops {
  if {![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
if {[llength $unlisted] > 0} {
  fail "[llength $unlisted] scan flops are in no chain, first [lindex $unlisted 0]"
}
if {[llength $scan_flops] / 2 != [dict size $listed]} {
  fail "the chains list [dict size $listed] flops, the netlist has [expr {[llength $scan_flops] / 2}]"
}

# Order: each flop's scan input must come from the flop listed before it
# (or from scan_in), through buffers at most, and scan_out from the last one,
# since test patterns are written from the list. An AND gate with scan_en
# on its other input counts as a buffer.
set drivers [dict create]
set buffer_inputs [dict create]
set and_gates [dict create]
set scan_inputs [dict create]
set aliases [dict create]
foreach {match cell name body} [regexp -all -inline {\n\s*(\w+)\s+\\?(\S+)\s+\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  foreach pin {Q X} {
    if {[dict exists $pins $pin]} {
      dict set drivers [dict get $pins $pin] $name
    }
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $cell] && [dict exists $pins A]} {
    dict set buffer_inputs $name [dict get $pins A]
  }
  if {[regexp {^sg13g2_and2_} $cell]} {
    dict set and_gates $name $pins
  }
  if {[dict exists $listed $name]} {
    dict set scan_inputs $name [dict get $pins SCD]
  }
}
foreach {match port net} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]*);} $text] {
  dict set aliases $port [string trim $net]
}

proc source_of {net} {
  if {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  while {[dict exists $::drivers $net]} {
    set driver [dict get $::drivers $net]
    if {![dict exists $::buffer_inputs $driver]} {
      return $driver
    }
    set net [dict get $::buffer_inputs $driver]
  }
  return $net
}

dict for {name pins} $and_gates {
  foreach {input other} {A B B A} {
    if {[source_of [dict get $pins $other]] eq "scan_en"} {
      dict set buffer_inputs $name [dict get $pins $input]
    }
  }
}

# Fault: two neighbours in the middle of one chain trade places in the list.
if {$swap ne ""} {
  if {![dict exists $chains $swap]} {
    fail "there is no chain $swap"
  }
  set members [dict get $chains $swap]
  set middle [expr {[llength $members] / 2}]
  dict set chains $swap [lreplace $members $middle [expr {$middle + 1}] \
    [lindex $members [expr {$middle + 1}]] [lindex $members $middle]]
  puts "chain $swap listed with flops $middle and [expr {$middle + 1}] swapped"
}

set misorders 0
dict for {chain members} $chains {
  set previous "scan_in\[$chain\]"
  foreach name [concat $members [list ""]] {
    set found [source_of [expr {$name eq "" ? "scan_out\[$chain\]" : [dict get $scan_inputs $name]}]]
    if {$found ne $previous} {
      if {[incr misorders] <= 5} {
        puts "chain $chain: [expr {$name eq "" ? "scan_out\[$chain\]" : $name}] follows $found, the list says $previous"
      }
    }
    set previous $name
  }
}
if {$misorders > 0} {
  fail "$misorders links differ from the chain list"
}
puts "chain order as listed in $chain_file"

# Fault: the middle flop of one chain takes a constant instead of its
# predecessor, in a copy of the netlist.
set name scan_shift/[file rootname [file tail $netlist]]
if {$cut ne ""} {
  if {![dict exists $chains $cut]} {
    fail "there is no chain $cut to cut"
  }
  set members [dict get $chains $cut]
  set victim [lindex $members [expr {[llength $members] / 2}]]
  set name scan_shift_cut/[file rootname [file tail $netlist]]
  file mkdir $check_dir/$name
  set netlist $check_dir/$name/netlist.v
  write_text $netlist [reconnect $text $victim SCD "1'b0"]
  puts "chain $cut cut at $victim"
}

set plusargs {}
dict for {chain members} $chains {
  lappend plusargs +len$chain=[llength $members]
}
exit [expr {[simulate $name tests/scan/scan_shift_tb.v $netlist $plusargs] ? 0 : 1}]
