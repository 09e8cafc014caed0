# Synthesis of sonora to the IHP SG13G2 cells (yosys -c)

yosys -import
source flow/settings.tcl
source flow/rtl_files.tcl
file mkdir $report_dir

# Libraries
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master slow]
}

# RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}[rtl_files]
hierarchy -check -top $design

# The kit cells and memories that the RTL instantiates stay exactly as written.
setattr -set keep 1 {*}[lmap cell [concat $kit_cells_in_rtl $sram_masters] {string cat t:$cell}]

# Units keep their own module through mapping, so equal registers of
# different lanes are never merged and each unit gets its own cell count.
# The reader makes one module per instance, named unit$path.
set unit_patterns [concat {*}[lmap unit $kept_units {list $unit ${unit}\$*}]]
setattr -mod -set keep_hierarchy 1 {*}$unit_patterns

# Generic synthesis
synth -top $design -flatten -booth -noabc
opt -purge

# Flops are named after the register they hold, before mapping.
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use_args [join [lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Logic mapped for delay. The default ABC script restructures deeply and
# gives slow logic on this kit, so we keep ABC's standard delay-targeted
# mapping with gate sizing instead.
setundef -zero
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -D $clock_period_ps -liberty $cell_lib(slow) -constr $constraint_file {*}$dont_use_args
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Reports, per unit and for the whole block
set liberty_args [concat -liberty $cell_lib(slow) {*}[lmap master $sram_masters {list -liberty [sram_lib $master slow]}]]
tee -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $build_dir/synth_units.json stat -json -liberty $cell_lib(slow)

# Flat netlist. Mapped cells get public names first, so that every cell
# keeps its unit's path in the flat name. rename numbers them in the order
# they sit in memory, which differs from run to run, and the names change the
# placement. Writing the design with -sort puts them in name order first.
write_rtlil -sort $build_dir/1_synth_mapped.il
yosys rename -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $build_dir/synth_flat.json stat -json -liberty $cell_lib(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Cell counts without the memories. Buffers are listed apart because
# ABC adds many that placement removes again.
package require json
proc count_cells {statistics} {
  set cells 0
  set buffers 0
  dict for {type count} [dict get $statistics num_cells_by_type] {
    if {[string match RM_IHPSG13_* $type]} {
      continue
    }
    incr cells $count
    if {[string match sg13g2_buf_* $type]} {
      incr buffers $count
    }
  }
  return [list $cells $buffers [expr {$cells - $buffers}] [format %.0f [dict get $statistics area]]]
}

# The top module's area in the hierarchical figures includes its units.
set summary [open $report_dir/synth_units.txt w]
puts $summary [format "%-32s %8s %8s %14s %12s" Module Cells Buffers "Without buf." "Area um2"]
foreach json_file [list $build_dir/synth_units.json $build_dir/synth_flat.json] {
  set channel [open $json_file]
  set statistics [json::json2dict [read $channel]]
  close $channel
  set rows {}
  set unit_area 0
  dict for {module figures} [dict get $statistics modules] {
    set name [string trimleft $module \\]
    set row [count_cells $figures]
    if {$json_file eq "$build_dir/synth_flat.json"} {
      set name "total (flat)"
    } elseif {$name ne $design} {
      set unit_area [expr {$unit_area + [lindex $row end]}]
    }
    lappend rows $name $row
  }
  foreach {name row} $rows {
    if {$name eq $design} {
      lset row end [expr {[lindex $row end] - $unit_area}]
    }
    puts $summary [format "%-32s %8d %8d %14d %12d" $name {*}$row]
  }
}
close $summary
