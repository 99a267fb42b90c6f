# Detailed route, then timing repair on extracted parasitics and a second, incremental route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage groute 1

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set dir $flow_dir/droute
file mkdir $dir
detailed_route -output_drc $dir/drc_first.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Extracted wires read later than the global-route estimate on short hold paths, so hold is
# repaired once more on the routed design, and only the nets it touched are routed again. The
# first route may leave a few violations for the second, so extraction takes them as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $dir/antenna.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage droute
report_wire_length -detailed_route -summary > $dir/wire_length.txt
save_stage droute
