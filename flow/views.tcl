# Parasitics of the routed layout ahead of the ECO, whose first round reads them

source flow/common.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(VIEW_INPUT)
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/$design.spef

# Abstracts, pin orders, models and constraints of this layout were written
# here by earlier flows. They are removed, so that the hand-off views of the
# signed-off layout are the only ones in the build.
file delete {*}[glob -nocomplain -directory $view_dir ${design}.lef* ${design}_*.lib ${design}_*.sdc ${design}_pins.txt]
