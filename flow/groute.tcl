# Global route, with timing repair on the routed estimates

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $flow_dir/groute/congestion.rpt
file mkdir $flow_dir/groute
global_route -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
repair_hold $hold_margin $hold_options
detailed_placement
check_placement

# Routes again over the repaired cells
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage groute
report_overflow $congestion $flow_dir/groute/overflow.txt
report_wire_length -global_route -summary > $flow_dir/groute/wire_length.txt
save_stage groute
