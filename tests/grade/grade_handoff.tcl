# Constraint views of the hand-off: one for each grade and mode
# usage: tclsh tests/grade/grade_handoff.tcl HANDOFF_DIR
#
# A view's grade is its clk_dsp period and its mode its set of clocks, with
# capture told from shift by scan_en held at 0.

source [file join [file dirname [info script]] grade_table.tcl]
set folder [lindex $argv 0]

set found [dict create]
foreach path [lsort [glob -nocomplain -directory $folder *.sdc]] {
  set input [open $path r]
  set text [read $input]
  close $input
  set clocks {}
  set dsp_period ""
  foreach {match name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
    lappend clocks $name
    if {$name eq "clk_dsp"} {
      set dsp_period $period
    }
  }
  set mode ""
  foreach candidate {func shift capture} {
    if {[lsort $clocks] eq [lsort $mode_clocks($candidate)]} {
      set mode $candidate
    }
  }
  if {$mode ne "func"} {
    set mode [expr {[regexp {set_case_analysis 0 \[get_ports \{?scan_en\}?\]} $text] ? "capture" : "shift"}]
  }
  foreach grade {144 160} {
    if {$dsp_period ne "" && abs($dsp_period - [dict get $periods($grade) clk_dsp]) < 0.0005} {
      dict lappend found $grade,$mode [file tail $path]
    }
  }
}

set missing 0
foreach grade {144 160} {
  foreach mode {func shift capture} {
    if {[dict exists $found $grade,$mode]} {
      puts "$grade MHz $mode: [dict get $found $grade,$mode]"
    } else {
      puts "GRADE HANDOFF FAIL: no $grade MHz constraints of mode $mode in $folder"
      incr missing
    }
  }
}
if {$missing > 0} {
  puts "GRADE HANDOFF FAIL: $missing of 6 grade and mode views missing"
  exit 1
}
puts "GRADE HANDOFF PASS: 6 of 6 grade and mode views"
