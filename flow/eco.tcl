# Timing ECO on the routed sonora: the last setup, hold and slew misses of
# one mode, repaired in place and routed incrementally

source flow/common.tcl
set mode $::env(ECO_MODE)
read_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set_layer_parasitics
set_flow_dont_use

# Parasitics of the input layout: from an earlier round, else from the views.
# Extraction in this session would drop the router's patches and leave wires
# that the detailed router refuses (DRT-1010).
set round_spef [file rootname $::env(ECO_INPUT)].spef
if {![file exists $round_spef]} {
  set round_spef $build_dir/views/$design.spef
}

# The kit's extraction rules are nominal, and the sign-off scales their
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Read
# nominal, this round kept 53 ps of setup and a 68 fF SRAM output load that
# the sign-off then missed (signoff-3), so each corner reads its own copy.
proc read_scaled_spef {spef_file tag} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $spef_file r]
    set scaled [file rootname $::env(ECO_OUTPUT)]_${tag}_$corner.spef
    set output [open $scaled w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $input]]
    close $input
    close $output
    read_spef -corner $corner $scaled
  }
}
read_scaled_spef $round_spef input

# The constraints come after the parasitics, so that the port budgets count
# from the routed clock arrival.
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
report_scene_slacks eco_${mode}_before

# Placement and pin connections before the repair, to find the cells that
# change. A pin swap changes only the connections, and its nets must be
# routed again as well.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# repair_design finds a driver over its capacitance limit on the SPEF's
# wires but cannot buffer a net without estimated wires, so it leaves it: a
# flop routed round lane 1's bank kept 325 fF against 300 fF (run-e). Such a
# driver takes the next drive strength of its cell instead, or a buffer at its
# pin where the cell has none (a sg13g2_mux4_1 of the FIFO read kept 356 fF in
# rel-a).
set output_buffer sg13g2_buf_4

proc buffer_output {inst pin} {
  set driver [sta::find_pin [$inst getName]/$pin]
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set name [get_full_name $driver]
  puts "eco: buffer at $name"
  insert_buffer -buffer_cell $::output_buffer -net $net -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name [string map {. _ / _ [ _ ] _ \\ ""} $name]_buffer
}

# Output limit of a cell in the slow Liberty, where it sets one
proc cell_capacitance_limit {master} {
  if {![info exists ::liberty_text]} {
    set channel [open $::cell_lib(slow)]
    set ::liberty_text [read $channel]
    close $channel
  }
  if {[regexp -indices "cell \\(\"?$master\"?\\)" $::liberty_text entry]
      && [regexp -start [lindex $entry 0] {max_capacitance\s*:\s*([0-9.]+)} $::liberty_text -> limit]} {
    return $limit
  }
  return $::driver_load_limit
}

proc size_up_loaded_drivers {} {
  set report $::report_dir/eco_capacitance.txt
  set_max_capacitance [expr {$::driver_load_limit * (1.0 - $::cap_margin / 100.0)}] [current_design]
  report_check_types -max_capacitance -violators -digits 4 > $report
  # A design limit only ever tightens the cells' own, so a loose one leaves
  # them in force again.
  set_max_capacitance 1.0 [current_design]
  set channel [open $report r]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^(\S+)/(\w+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name pin load]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL" || [[[$inst findITerm $pin] getNet] getSigType] eq "CLOCK"
        || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
      continue
    }

    # The design limit flags strong drivers too. A cell within the same
    # margin of its own larger limit is left alone, since a buffer at its pin
    # would be weaker than the cell (a sg13g2_buf_16 tree root in int-1).
    set own_limit [cell_capacitance_limit [[$inst getMaster] getName]]
    if {$load <= $own_limit * (1.0 - $::cap_margin / 100.0)} {
      continue
    }
    set sized 0
    foreach bigger {2 4 8 16} {
      set master [$::db findMaster $family$bigger]
      if {$bigger > $size && $master ne "NULL"} {
        puts "eco: $name/$pin [[$inst getMaster] getName] to $family$bigger"
        $inst swapMaster $master
        set sized 1
        break
      }
    }
    if {!$sized} {
      buffer_output $inst $pin
    }
  }
}

# An SRAM output over its own limit (64 fF on A_DOUT) gets a buffer at the
# pin, since the macro has no stronger size.
proc buffer_loaded_macro_outputs {} {
  set report $::report_dir/eco_macro_capacitance.txt
  report_check_types -max_capacitance -violators -digits 4 > $report
  set channel [open $report r]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {$cell eq "" || ![string match RM_* [get_property $cell ref_name]]} {
      continue
    }
    buffer_output [[ord::get_db_block] findInst $name] $pin
  }
}

# Reset and scan enable trees: a buffer whose loads see more than the
# trees' design transition on the extracted wires takes the next size. A
# leaf group that straddles a bank routes far longer than the builder's
# estimate (a 1.12 ns slew on rst_dsp_sync_n in int-4).
proc size_up_slow_tree_buffers {} {
  foreach {net_name prefix} $::control_nets {
    foreach inst [instances_of "^${prefix}_"] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"
          || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [[$output getNet] getName]] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst <= $::control_slew} {
        continue
      }
      foreach bigger {2 4 8 16} {
        set master [$::db findMaster $family$bigger]
        if {$bigger > $size && $master ne "NULL"} {
          puts [format "eco: %s %s to %s%d, loads at %.3f ns" [$inst getName] [[$inst getMaster] getName] $family $bigger $worst]
          $inst swapMaster $master
          break
        }
      }
    }
  }
}

# repair_design counts the antenna diodes on a tree's leaf net as loads, so
# eight sinks and a diode break its fanout limit, though not the sign-off's,
# and it hung the eight sinks on a new sg13g2_buf_1 (int-4: a ninth level
# and 1.1 ns of slew on rst_dsp_sync_n). The trees' nets are kept from it.
set tree_nets {}
foreach {net_name prefix} $control_nets {
  lappend tree_nets {*}[get_nets -quiet ${prefix}_*_net]
}

set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]
remove_fillers
global_route -start_incremental

# Electrical repair in the functional round only. The nets that its buffers
# drive have no parasitics in the SPEF, so it sizes them as bare pins (a
# sg13g2_buf_1 on 2 mm of wire and 392 fF in run-c, 1.2 ns a stage). The
# round then repairs again, timing included, on the placement estimate of
# every net. The global routes of a routed database serve no estimate
# (RSZ-0074). The shift round adds no buffer of its own that the functional
# round would never time.
if {$mode eq "func"} {
  set_dont_touch $tree_nets
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  unset_dont_touch $tree_nets
  size_up_loaded_drivers
  buffer_loaded_macro_outputs
}
size_up_slow_tree_buffers
# Setup is repaired to a margin, because the wires that the repair changes are
# estimated here and routed afterwards: the round before this margin met 0 ps
# of setup on its own view and kept only 13 ps at sign-off (signoff-5).
set eco_setup_margin 0.05

# Only sizing keeps every net's extracted parasitics valid. A pin swap or a
# removed buffer leaves the nets it rewires without parasitics, so the repair
# sees them as bare pins: in int-2 and int-3 two swaps gained 73 ps on the
# repair's view and nothing once routed (-11 ps at sign-off).
set eco_setup_moves {sizeup}
repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,] -max_passes $setup_passes
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
detailed_placement
if {$mode eq "func"} {
  estimate_parasitics -placement
  set_dont_touch $tree_nets
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  unset_dont_touch $tree_nets
  repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,] -max_passes $setup_passes
  join_lane_regions
  detailed_placement
}

# Nets of new, resized, moved, flipped or swapped cells lose their wires and
# are routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [cell_state $inst]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
connect_supplies
repair_routed_antennas $report_dir/eco_drc.rpt $report_dir/eco_${mode}_antennas.txt

# The database goes out before extraction, which drops the router's patches.
stage_done $::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUTPUT)].spef

# Slack on the new wires, scaled per corner as the sign-off reads them
read_scaled_spef [file rootname $::env(ECO_OUTPUT)].spef output
report_scene_slacks eco_$mode
