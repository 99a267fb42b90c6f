# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage groute 1

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/droute
detailed_route -output_drc $flow_dir/droute/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $flow_dir/droute/antenna.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage droute
report_wire_length -detailed_route -summary > $flow_dir/droute/wire_length.txt
save_stage droute
