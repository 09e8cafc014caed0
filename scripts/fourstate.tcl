# Four-state simulation of a netlist: no unknown control output after reset
# usage: tclsh scripts/fourstate.tcl NETLIST [-undriven dsp|afe|ring]

source [file join [file dirname [info script]] gatesim.tcl]
set tag FOURSTATE

set undriven ""
set netlist ""
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-undriven"} {
    set undriven [lindex $argv [incr index]]
    if {$undriven ni {dsp afe ring}} {
      fail "-undriven takes dsp, afe or ring"
    }
  } else {
    set netlist $word
  }
}
if {$netlist eq ""} {
  fail "usage: tclsh scripts/fourstate.tcl NETLIST \[-undriven dsp|afe|ring\]"
}

set name fourstate/[file rootname [file tail $netlist]]
set plusargs {}
if {$undriven ne ""} {
  set name fourstate_undriven_$undriven/[file rootname [file tail $netlist]]
  lappend plusargs +undriven_reset=$undriven
  puts "rst_${undriven}_n left undriven"
}
exit [expr {[simulate $name tests/fourstate/fourstate_tb.v $netlist $plusargs] ? 0 : 1}]
