# Icarus gate-level simulation of sonora netlists, shared by the own checks

set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set cell_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sram_models {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram_cores {
  RM_IHPSG13_1P_core_behavioral_bm_bist
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
}

# Flip-flop, latch and SRAM outputs switch this long after the clock edge.
# Without it, a flop behind a deeper (zero-delay) clock path samples data that
# a flop on a shallower path has already updated, and scan chains drop bits.
set clock_to_q_ns 0.1

# A run that has not finished by then has hung and fails.
set time_limit_s 3600

# Every script names its verdict line, "SCAN PASS: ..." or "SCAN FAIL: ...".
proc fail {message} {
  puts "$::tag FAIL: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Run-time copies of the kit's models. The cells lose their specify blocks,
# whose ifnone paths Icarus rejects and whose delayed_* nets would be left
# undriven without them.
proc prepare_models {} {
  set dir $::check_dir/models
  file mkdir $dir
  set delay $::clock_to_q_ns

  set cells [read_text $::cell_dir/sg13g2_stdcell.v]
  set blocks [regsub -all {specify.*?endspecify} $cells "" cells]
  set cells [string map {delayed_ ""} $cells]
  set outputs [regsub -all {buf \((Q|Q_N), } $cells "buf #($delay) (\\1, " cells]
  if {$blocks == 0 || $outputs == 0} {
    fail "the cell models no longer have the specify blocks and output buffers this script patches"
  }
  write_text $dir/sg13g2_stdcell.v $cells

  foreach core $::sram_cores {
    set text [read_text $::sram_dir/$core.v]
    if {[regsub -all {assign ([AB]_DOUT) *=} $text "assign #($delay) \\1 =" text] == 0} {
      fail "$core no longer assigns its read data as this script expects"
    }
    write_text $dir/$core.v "`timescale 1ns/10ps\n$text"
  }

  set files [list $dir/sg13g2_stdcell.v $::cell_dir/sg13g2_udp.v]
  foreach model $::sram_models {
    lappend files $::sram_dir/$model.v
  }
  foreach core $::sram_cores {
    lappend files $dir/$core.v
  }
  return $files
}

# Compile a bench against a netlist and run it. The bench's last verdict
# line is the result, and a run that prints none has failed.
proc simulate {name bench netlist {plusargs {}}} {
  set tag $::tag
  foreach path [concat $bench [list $netlist]] {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }
  set dir $::check_dir/$name
  file mkdir $dir
  set models [prepare_models]
  set image $dir/sim.vvp
  set log $dir/sim.log

  set start [clock seconds]
  if {[catch {exec iverilog -g2005 -DFUNCTIONAL -o $image {*}$bench $netlist {*}$models \
                >& $dir/compile.log} message]} {
    puts [exec tail -n 20 $dir/compile.log]
    fail "iverilog did not compile the netlist, log in $dir/compile.log"
  }
  catch {exec timeout $::time_limit_s vvp -n $image {*}$plusargs > $log 2>@1}
  set seconds [expr {[clock seconds] - $start}]

  set verdict ""
  set shown 0
  foreach line [split [read_text $log] \n] {
    if {[regexp "^$tag (PASS|FAIL)" $line]} {
      set verdict $line
    } elseif {$line ne "" && [incr shown] <= 40} {
      puts $line
    }
  }
  if {$verdict eq ""} {
    fail "the simulation ended without a verdict, log in $log"
  }
  puts "$verdict ($seconds s, log in $log)"
  return [string match "$tag PASS*" $verdict]
}

# Chains as the stitching wrote them, a line a chain:
#   chain N COUNT name name ...
# Names lose the escapes that odb keeps, to match the netlist.
proc read_chains {path} {
  if {![file readable $path]} {
    fail "cannot read the chain list $path"
  }
  set chains [dict create]
  foreach line [split [read_text $path] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {lassign $line word chain count} ] || $word ne "chain"
        || ![string is integer -strict $chain] || ![string is integer -strict $count]} {
      fail "unparsed line in $path: [string range $line 0 80]"
    }
    set members [lmap name [lrange $line 3 end] {string map {\\ ""} $name}]
    if {[llength $members] != $count} {
      fail "chain $chain lists [llength $members] flops but counts $count"
    }
    dict set chains $chain $members
  }
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
    fail "$path does not hold chains 0 to 7"
  }
  return $chains
}

proc regex_quote {text} {
  return [regsub -all {[][\\.()$^*+?{}|]} $text {\\&}]
}

# The text from an instance's declaration to the end of its connections
proc instance_span {text name} {
  if {![regexp -line -indices "^\\s*\\w+\\s+\\\\?[regex_quote $name]\\s+\\(" $text match]} {
    fail "instance $name is not in the netlist"
  }
  set start [lindex $match 0]
  return [list $start [string first ";" $text $start]]
}

# Rewire one pin of an instance in netlist text
proc reconnect {text name pin net} {
  lassign [instance_span $text $name] start end
  set body [string range $text $start $end]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $body ".$pin\($net\)" body]} {
    fail "instance $name has no pin $pin"
  }
  return [string replace $text $start $end $body]
}
