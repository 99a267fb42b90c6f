# ECO on the routed database
#
# The routed design is timed afresh on extracted wires, as sign-off times it. Slew, hold and
# setup are repaired there, then each patch in eco_patches runs as a script of edits. The cells that
# changed are legalized and only the nets they touched are routed again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage droute 1

set dir $flow_dir/eco
file mkdir $dir
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin

# The functional constraints hold the scan enable at 0, so its tree has no transition to repair
# there. A derivative may repair it once more with the enable free, as the shift mode times it.
if {$scan_enable_repair} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
repair_hold $routed_hold_margin $routed_hold_options
repair_timing -setup
foreach patch $eco_patches {
  source $patch
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "eco: [llength $eco_patches] patches"

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
