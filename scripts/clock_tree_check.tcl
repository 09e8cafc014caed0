# Clock insertion delay and skew of every domain, and the slew at every clock pin, in each mode and corner
# usage: tclsh scripts/clock_tree_check.tcl DATABASE [-spef_slow SPEF] [-spef_typ SPEF] [-spef_fast SPEF]
#        [-insertion NS] [-skew_dsp NS] [-skew_afe NS] [-slew_scale FACTOR]

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

# The specification's limits, which a fault demonstration tightens. The
# transition limit is the SDC's, and a fault demonstration scales it.
set limits [dict create insertion 2.7 skew_dsp 0.6 skew_afe 0.8]
set slew_scale 1.0
set fault 0
set spef [dict create slow "" typ "" fast ""]
set database ""
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  set value [lindex $argv [expr {$index + 1}]]
  switch -- $word {
    -insertion - -skew_dsp - -skew_afe {
      if {![string is double -strict $value]} {
        fail "$word needs a number of nanoseconds"
      }
      dict set limits [string range $word 1 end] $value
      set fault 1
      incr index
    }
    -slew_scale {
      if {![string is double -strict $value] || $value <= 0} {
        fail "$word needs a positive factor"
      }
      set slew_scale $value
      set fault 1
      incr index
    }
    -spef_slow - -spef_typ - -spef_fast {
      dict set spef [string range $word 6 end] $value
      incr index
    }
    default {
      set database $word
    }
  }
}
if {$database eq ""} {
  fail "usage: tclsh scripts/clock_tree_check.tcl DATABASE \[-spef_slow SPEF\] \[-spef_typ SPEF\] \[-spef_fast SPEF\] \[-insertion NS\] \[-skew_dsp NS\] \[-skew_afe NS\] \[-slew_scale FACTOR\]"
}
if {![file readable $database]} {
  fail "cannot read $database"
}
dict for {corner path} $spef {
  if {$path ne "" && ![file readable $path]} {
    fail "cannot read the $corner SPEF $path"
  }
}

# One OpenROAD session for each mode and corner, three at a time. A session
# that hangs is stopped after an hour and leaves no report. Fault runs keep
# their reports apart.
set dir $check_dir/[expr {$fault ? "clock_tree_fault" : "clock_tree"}]/[file rootname [file tail $database]]
file mkdir $dir
set runs {}
foreach mode {func capture shift} {
  foreach corner {slow typ fast} {
    lappend runs [list $mode $corner]
  }
}
set start [clock seconds]
foreach {first second third} $runs {
  set jobs {}
  foreach run [list $first $second $third] {
    lassign $run mode corner
    set report $dir/${mode}_$corner.txt
    file delete $report
    set ::env(CLOCK_DB) $database
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_REPORT) $report
    set ::env(CLOCK_SPEF) [dict get $spef $corner]
    set ::env(CLOCK_SLEW_SCALE) $slew_scale
    lappend jobs [open "|timeout 3600 openroad -no_splash -threads 1 -exit scripts/clock_tree.tcl >& $dir/${mode}_$corner.log" w]
  }
  foreach job $jobs {
    catch {close $job}
  }
}
set seconds [expr {[clock seconds] - $start}]

# Every report must hold the three domains with sinks, and the slews of each
# clock of its mode. The insertion and skew limits bind clk_dsp and clk_afe
# in func and capture; the other trees are reported for the chip's balancing.
set misses {}
set transition_rows {}
set transition_misses {}
set over_clocks {}
puts [format "%-8s %-5s %-5s %-9s %6s %9s %9s %9s %7s %6s  %s" mode corner tree clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew" limit parasitics]
foreach run $runs {
  lassign $run mode corner
  set report $dir/${mode}_$corner.txt
  if {![file readable $report]} {
    set reason ""
    catch {set reason ": [exec grep -m1 {^ERROR} $dir/${mode}_$corner.log]"}
    fail "no report for $mode at the $corner corner$reason, log in $dir/${mode}_$corner.log"
  }
  set lines [split [string trim [exec cat $report]] \n]
  if {![regexp {^mode \S+ corner \S+ parasitics \{(.*)\}$} [lindex $lines 0] -> parasitics]} {
    fail "unparsed header in $report"
  }
  set seen {}
  set seen_clocks {}
  foreach line [lrange $lines 1 end] {
    if {[string match "transition *" $line]} {
      if {![regexp {^transition clock (\S+) pins (\d+) sinks (\d+) limit_rise (\S+) limit_fall (\S+) worst (\S+) over (\d+) pin \{(.*)\}$} \
              $line -> clock pins sinks limit_rise limit_fall worst over pin]} {
        fail "unparsed line in $report: $line"
      }
      if {$pins == 0 || $sinks == 0} {
        fail "the $clock tree in $report has $pins pins and $sinks sinks"
      }
      lappend seen_clocks $clock
      set limit [expr {min($limit_rise, $limit_fall)}]
      if {$over > 0 || $worst > max($limit_rise, $limit_fall)} {
        lappend transition_misses "$mode $corner $clock: $over [expr {$over == 1 ? "pin" : "pins"}] over $limit ns,\
          worst $worst ns at $pin"
        if {$clock ni $over_clocks} {
          lappend over_clocks $clock
        }
      }
      lappend transition_rows [format "%-8s %-5s %-9s %6d %6d %10.3f %10.3f %5d  %s" $mode $corner $clock $pins $sinks \
        $worst $limit $over $pin]
      continue
    }
    if {![regexp {^domain (\S+) clock (\S+) sinks (\d+) memories \d+ insertion_min (\S+) insertion_mean (\S+) insertion_max (\S+) skew (\S+) earliest \{(.*)\} latest \{(.*)\}$} \
            $line -> domain clock sinks minimum mean maximum skew earliest latest]} {
      fail "unparsed line in $report: $line"
    }
    if {$sinks == 0} {
      fail "no sinks of $domain in $report"
    }
    lappend seen $domain
    set limit "-"
    if {$mode in {func capture} && $domain in {dsp afe}} {
      set limit [dict get $limits skew_$domain]
      if {$maximum > [dict get $limits insertion]} {
        lappend misses "$mode $corner $clock: insertion $maximum ns at $latest"
      }
      if {$skew > $limit} {
        lappend misses "$mode $corner $clock: skew $skew ns, from $earliest to $latest"
      }
    }
    puts [format "%-8s %-5s %-5s %-9s %6d %9.3f %9.3f %9.3f %7.3f %6s  %s" $mode $corner $domain $clock $sinks \
      $minimum $mean $maximum $skew $limit $parasitics]
  }
  if {[lsort $seen] ne {afe dsp ring}} {
    fail "$report lacks a tree, it has $seen"
  }
  set expected [dict get {func {clk_afe clk_dsp clk_ring} capture {clk_afe clk_dsp scan_clk} shift {clk_afe clk_dsp scan_clk}} $mode]
  if {[lsort $seen_clocks] ne $expected} {
    fail "$report has the transitions of [lsort $seen_clocks], not of $expected"
  }
}

# Slews of every clock network. The source port is measured but not counted
# among the pins.
puts ""
puts [format "%-8s %-5s %-9s %6s %6s %10s %10s %5s  %s" mode corner clock pins sinks "worst (ns)" "limit (ns)" over "worst pin"]
puts [join $transition_rows \n]

set failures {}
foreach miss [concat $misses $transition_misses] {
  puts "  $miss"
}
if {[llength $misses] > 0} {
  lappend failures "[llength $misses] misses over the limits (insertion [dict get $limits insertion] ns,\
    skew [dict get $limits skew_dsp] ns clk_dsp and [dict get $limits skew_afe] ns clk_afe)"
}
if {[llength $transition_misses] > 0} {
  set scaled [expr {$slew_scale == 1.0 ? "" : " at $slew_scale times the SDC's limit"}]
  lappend failures "[llength $transition_misses] transition misses in [join [lsort $over_clocks] {, }]$scaled"
}
if {[llength $failures] > 0} {
  puts "CLOCKS FAIL: [join $failures {; }], $seconds s"
  exit 1
}
puts "CLOCKS PASS: insertion within [dict get $limits insertion] ns, skew within [dict get $limits skew_dsp] ns\
  clk_dsp and [dict get $limits skew_afe] ns clk_afe, in func and capture at three corners; every clock pin\
  within the SDC's transition limit in all modes and corners, $seconds s"
