# Hand-off views of one corner: Liberty timing model, and at the slow corner the LEF abstract
#
# Each corner is written in a session of its own, with that corner's libraries alone, so that the
# fast view never takes the slow clock-to-output. The constraints are read without port drivers,
# which the timing model would count into every arc.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set dir $flow_dir/views
file mkdir $dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [concat $stage_macros $parking_data_macro $parking_tag_macro] {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_db $flow_dir/final/$design_top.odb
set ::abstract_view 1
read_constraints 1
read_spef $flow_dir/final/$design_top.spef

write_timing_model -library_name ${design_top}_$corner $dir/${design_top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $dir/$design_top.lef
  write_sdc $dir/$design_top.sdc
}
