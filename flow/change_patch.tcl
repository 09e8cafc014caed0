# Release 1.2 patch: the committed gate list applied to a copy of release
# 1.1's signed-off database

source flow/common.tcl
set change_dir $::env(CHANGE_DIR)
read_stage $::env(CHANGE_BASE)
set block [ord::get_db_block]

# Gate list
set edits {}
set registers {}
set reroutes {}
set channel [open $::env(CHANGE_GATES)]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind name master
      foreach pair [lrange $fields 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net_name]} {
          error "gate list: can't read '$pair' in: $line"
        }
        lappend edits [list $name $master $pin $net_name]
      }
    }
    move {
      if {[llength $fields] != 4} {
        error "gate list: can't read: $line"
      }
      lassign $fields kind name pin net_name
      lappend edits [list $name "" $pin $net_name]
    }
    register {
      if {[llength $fields] != 3} {
        error "gate list: can't read: $line"
      }
      lappend registers [lrange $fields 1 2]
    }
    reroute {
      if {[llength $fields] != 2} {
        error "gate list: can't read: $line"
      }
      lappend reroutes [lindex $fields 1]
    }
    default {
      error "gate list: can't read: $line"
    }
  }
}
close $channel

# The database keeps the netlist's escaped brackets in names
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [database_name $name]]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "gate list: net $name is not in the database"
  }
  return [odb::dbNet_create $::block $name]
}

set changed_nets {}
set used_spares {}
foreach edit $edits {
  lassign $edit name master pin net_name
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "gate list: no cell $name"
  }
  if {$master ne ""} {
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
      error "gate list: $name is not a spare $master"
    }
    if {$name ni $used_spares} {
      lappend used_spares $name
    }
  } elseif {[string match spare_* $name]} {
    error "gate list: $name is a spare, give it a cell line"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "gate list: $name has no pin $pin"
  }
  set net [find_net $net_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$net getName]} {
    continue
  }
  foreach object [list $old_net $net] {
    if {$object ne "NULL" && [$object getName] ni $changed_nets} {
      lappend changed_nets [$object getName]
    }
  }
  # dont_touch on spares and tie nets is lifted for the edit and kept after it
  set held {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend held $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch true
  }
  puts "connect $name/$pin [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}] -> [$net getName]"
}

# A used spare must be named as a spare of its master, and a moved pin
# belong to a placed cell that is not a spare. Each changed net has one driver and some load, and a used spare keeps no
# input on its tie nor an open output
foreach name $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_low_* $name])} {
    error "net $name has $drivers drivers and $loads loads"
  }
  if {$loads == 0} {
    puts "tie net $name ties nothing now"
  }
}
foreach name $used_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      error "used spare $name has pin $pin open"
    }
    if {[$iterm isOutputSignal] && ![string match eco_* [$net getName]]} {
      error "used spare $name drives [$net getName]"
    }
    if {[string match spare_*_low_* [$net getName]]} {
      puts "used spare $name keeps $pin tied low"
    }
  }
}

# A neighbour that the router must move is routed anew as well
foreach name $reroutes {
  set net [$block findNet [database_name $name]]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "gate list: no signal net $name to route again"
  }
  if {[$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
}

# Every changed net is routed anew, so its old wires go
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered false
}

# Registers held by spares
foreach pair $registers {
  lassign $pair register name
  set inst [$block findInst $name]
  if {$name ni $used_spares || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    error "gate list: register $register is not on a used spare flip-flop"
  }
}

# Scan chains: a spare flip-flop goes into the link whose scan input moved
# to its output, after the flip-flop that drives its own scan input
set channel [open $::env(CHANGE_CHAINS)]
set chains [split [string trim [read $channel]] "\n"]
close $channel
foreach name $used_spares {
  set inst [$block findInst $name]
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set previous ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set previous [[$iterm getInst] getName]
    }
  }
  set next ""
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next [[$iterm getInst] getName]
    }
  }
  set placed 0
  set updated {}
  foreach line $chains {
    set flops [lrange $line 3 end]
    set position [lsearch -exact $flops $previous]
    if {$position >= 0 && [lindex $flops $position+1] eq $next} {
      set flops [linsert $flops $position+1 $name]
      set line [concat [lrange $line 0 1] [llength $flops] $flops]
      incr placed
    }
    lappend updated $line
  }
  if {$placed != 1} {
    error "scan chains: no link $previous -> $next for $name"
  }
  set chains $updated
  puts "scan chains: $name between $previous and $next"
}
set channel [open $change_dir/scan_chains.txt w]
puts $channel [join $chains "\n"]
close $channel

set channel [open $change_dir/changed_nets.txt w]
puts $channel [join [lsort $changed_nets] "\n"]
close $channel
set channel [open $change_dir/used_spares.txt w]
puts $channel [join [lsort $used_spares] "\n"]
close $channel
puts "used spares [llength $used_spares], changed nets [llength $changed_nets]"

write_def $change_dir/9_1_patch.def
stage_done $change_dir/9_1_patch.odb
