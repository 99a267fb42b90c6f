# Placement: global placement, scan chains, repair and legalization

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage scan_swap

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Chains follow the placed flops, so they are stitched before repair sees the scan nets.
set scan_record $flow_dir/place/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every port that switches meets a buffer of its own before any logic. A port whose net reaches
# no cell gets none, since the buffer would drive nothing.
set unloaded {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    $net setDoNotTouch 1
    lappend unloaded [$bterm getName]
  }
}
puts "place: no buffer on [llength $unloaded] ports without a load: $unloaded"
buffer_ports -inputs -outputs

# A port that the placer's own timing repair has already buffered keeps that buffer, which later
# repair would otherwise take out and leave the port on logic.
set kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(input|output)[0-9]+$|^_} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept [$bterm getName]
  }
}
puts "place: [llength $kept] ports keep the placer's buffer: $kept"

estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints, and still needs its tree.
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
