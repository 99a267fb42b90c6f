# Final: fillers, supplies, checks and the hand-off database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage eco 1

set dir $flow_dir/final
file mkdir $dir
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $dir/$design_top.v
write_verilog -remove_cells [concat $filler_cells $tap_cell] $dir/${design_top}_logic.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/$design_top.spef
read_spef $dir/$design_top.spef
report_stage final
