# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage groute 1

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set dir $flow_dir/droute
file mkdir $dir
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $dir/antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage droute
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage droute
report_wire_length -detailed_route -summary > $dir/wire_length.txt
