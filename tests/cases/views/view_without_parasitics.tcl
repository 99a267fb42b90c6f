# The SS timing view written before the parasitics are read, as from a session that left them out

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set dir $::env(VIEWS_DIR)
file mkdir $dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro [concat $stage_macros $parking_data_macro $parking_tag_macro] {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $func_sdc
write_timing_model -library_name ${design_top}_SS $dir/${design_top}_SS.lib
