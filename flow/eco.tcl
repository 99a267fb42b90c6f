# ECO on the routed database
#
# Each patch in eco_patches is a script of edits on the loaded design. After the edits the
# touched nets are routed again incrementally, and timing is read from a new extraction.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage droute 1

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[llength $eco_patches]} {
  global_route -start_incremental
  foreach patch $eco_patches {
    source $patch
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco/drc.rpt
}
puts "eco: [llength $eco_patches] patches"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
save_stage eco
