# Clock insertion delay and skew of every domain in each mode and corner, against the limits of clk_dsp and clk_afe
# usage: tclsh scripts/clock_tree_check.tcl DATABASE [-spef_slow SPEF] [-spef_typ SPEF] [-spef_fast SPEF]
#        [-insertion NS] [-skew_dsp NS] [-skew_afe NS]

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

# The specification's limits, which a fault demonstration tightens
set limits [dict create insertion 2.7 skew_dsp 0.6 skew_afe 0.8]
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
  fail "usage: tclsh scripts/clock_tree_check.tcl DATABASE \[-spef_slow SPEF\] \[-spef_typ SPEF\] \[-spef_fast SPEF\] \[-insertion NS\] \[-skew_dsp NS\] \[-skew_afe NS\]"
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
# that hangs is stopped after an hour and leaves no report.
set dir $check_dir/clock_tree/[file rootname [file tail $database]]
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
    lappend jobs [open "|timeout 3600 openroad -no_splash -threads 1 -exit scripts/clock_tree.tcl >& $dir/${mode}_$corner.log" w]
  }
  foreach job $jobs {
    catch {close $job}
  }
}
set seconds [expr {[clock seconds] - $start}]

# Every report must hold the three domains with sinks. The limits bind
# clk_dsp and clk_afe in func and capture; the other trees are reported for
# the chip's balancing.
set misses {}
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
  foreach line [lrange $lines 1 end] {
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
}

foreach miss $misses {
  puts "  $miss"
}
if {[llength $misses] > 0} {
  puts "CLOCKS FAIL: [llength $misses] misses over the limits (insertion [dict get $limits insertion] ns,\
    skew [dict get $limits skew_dsp] ns clk_dsp and [dict get $limits skew_afe] ns clk_afe), $seconds s"
  exit 1
}
puts "CLOCKS PASS: insertion within [dict get $limits insertion] ns, skew within [dict get $limits skew_dsp] ns\
  clk_dsp and [dict get $limits skew_afe] ns clk_afe, in func and capture at three corners, $seconds s"
