# Kit views and shared set-up for the OpenROAD stages

source flow/settings.tcl
set_thread_count $threads
set db [ord::get_db]
file mkdir $report_dir

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  read_kit_liberty
}

# Both corners stay loaded, so repairs see slow setup and fast hold.
proc read_kit_liberty {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach master $::sram_masters {
      read_liberty -corner $corner [sram_lib $master $corner]
    }
  }
}

proc read_stage {odb_file} {
  read_kit_liberty
  read_db $odb_file
}

# The platform's resistance and capacitance per layer, read where it lies.
proc set_layer_parasitics {} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) [lindex $::signal_layers end]
  source $::platform_dir/setRC.tcl
}

proc set_flow_dont_use {} {
  set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
}

# Every supply pin of the cells and memories joins VDD or VSS.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Names as written in the netlist, without the escapes that odb keeps
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of a port's pin, moved into the core, where its buffer goes
proc pin_location {port_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 10.0])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 10.0])}]
  return [list $x $y]
}

# Clock domain of a flop: its clock net traced back through clock gates to
# the output of a clock controller or of the ring clock mux.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [plain_name [$driver getInst]]
    if {[regexp {^u_occ_(dsp|afe)\.u_switch$} $source -> domain]} {
      return $domain
    }
    if {[regexp {^u_ring_mux\.} $source]} {
      return ring
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input eq "NULL"} {
      break
    }
    set net [$clock_input getNet]
  }
  return ""
}

# A flop whose D comes straight from a port or from a flop of another
# domain is the first stage of a synchronizer.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[clock_domain [$driver getInst]] ne [clock_domain $inst]}]
}

# New buffers that land inside a lane region join its group, so that
# legalization keeps them beside the lane's cells.
proc join_lane_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# Antenna rounds on a routed block, ahead of the fill. repair_antennas checks
# its diodes for overlap only against fixed cells, so the legalization after
# it pushed a routed neighbour aside, whose old wires then missed its pin and
# stopped the router with DRT-0206. Every routed cell is locked for the round
# and only the new diodes move. The stage fails if violations remain.
proc repair_routed_antennas {drc_report antenna_report} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    set held [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set held [$inst getName] $inst
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas $::antenna_cell

    # Locked again, since repair_antennas changes the status of the gates it
    # protects.
    dict for {name inst} $held {
      $inst setPlacementStatus LOCKED
    }
    join_lane_regions
    detailed_placement
    dict for {name inst} $held {
      $inst setPlacementStatus PLACED
    }

    filler_placement $::fill_cells
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1
  }
  set remaining [check_antennas -report_file $antenna_report]
  if {$remaining > 0} {
    error "$remaining antenna violations remain after $::antenna_rounds rounds"
  }
}

# Clock arrival at every register and memory clock pin, late and at each
# corner. Insertion delay is the latest arrival and skew the spread. The
# controllers' own flops sit on the raw clock ahead of the tree and are left
# out of both.
proc report_clock_arrivals {channel label} {
  sta::worst_slack_cmd max
  set memories [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13*"]
  set pins [concat [all_registers -clock_pins] [get_pins -of_objects $memories -filter "is_clock"]]
  set arrivals [dict create]
  foreach pin $pins {
    if {[regexp {^clk_(dsp|afe)_controller} [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict lappend arrivals [list $clock $corner] [expr {$time * 1e9}]
      }
    }
  }
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-8s %-10s %-6s %6d %9.3f %9.3f %9.3f" $label {*}$key [llength $times] \
      $earliest $latest [expr {$latest - $earliest}]]
  }
}

proc clock_arrival_header {channel} {
  puts $channel [format "%-8s %-10s %-6s %6s %9s %9s %9s" Mode Clock Corner Sinks "First" "Insertion" Skew]
}

# Worst setup and hold slack of every path group at each corner
proc report_scene_slacks {label} {
  set file $::report_dir/${label}_slacks.txt
  close [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set channel [open $file a]
      puts $channel "\n$corner $side"
      close $channel
      report_checks -corner $corner -path_delay $side -format slack_only -digits 3 >> $file
    }
  }
  puts [exec cat $file]
}

# A tree buffer whose centre falls on a macro or its halo moves to the
# nearest edge of that box, since legalization alone may carry it far across
# the macro. The point also stays inside the core.
proc keep_off_macros {x y} {
  set block [ord::get_db_block]
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    set halo [dbu $::macro_halo]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc stage_done {odb_file} {
  write_db $odb_file
  puts "wrote $odb_file"
}
