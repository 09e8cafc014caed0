# Word-level flat netlist of sonora for the register load report (yosys -c)

yosys -import
source flow/settings.tcl
source flow/rtl_files.tcl
set load_dir [expr {[info exists ::env(LOAD_BUILD)] ? $::env(LOAD_BUILD) : "build/loads"}]
file mkdir $load_dir

# Kit cells and memories stay black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master slow]
}

# RTL, one module per instance as in synthesis
read_slang --top $design --keep-hierarchy --ignore-assertions {*}[rtl_files]
hierarchy -check -top $design

# Each unit is optimized on its own before flattening, so that equal
# registers of different lanes stay apart. The FIFO's array becomes flops
# with word enables, as synthesis maps it.
yosys proc
opt
memory
opt
opt_dff
tee -q -o $load_dir/unit_stat.txt stat
flatten

write_rtlil $load_dir/flat.il
