# Libraries, corners and checkpoints shared by every stage

source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  global platform vt_flavours stage_macros parking_data_macro parking_tag_macro
  set macros [concat $stage_macros $parking_data_macro $parking_tag_macro]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # Slow corner for setup and hold, fast corner for hold
  define_corners slow fast
  set libs $platform/lib/NLDM
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT RVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $libs/$macro.lib
    }
  }
}

# Libraries of one corner, for sessions that time or trace a saved layout
# The cells' libraries are read ahead of the macros' so that the session takes their ps and fF.
# With a macro's library first, every SDC figure would be read in ns and pF.
proc read_corner_libraries {corner} {
  global platform vt_flavours stage_macros parking_data_macro parking_tag_macro
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach macro [concat $stage_macros $parking_data_macro $parking_tag_macro] {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # The kit's values leave the grid's top layers without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Stages after the clock tree read the constraints with ::clock_tree_built set, so that port
# budgets count from the mean arrival of the built tree.
proc open_stage {previous {tree_built 0}} {
  global flow_dir design_top
  read_libraries
  read_db $flow_dir/$previous/$design_top.odb
  read_constraints $tree_built
  set_wire_values
  set_dont_use_cells
}

proc read_constraints {tree_built} {
  global func_sdc
  set ::clock_tree_built $tree_built
  read_sdc $func_sdc
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
}

# Hold repair, with the delay cells that the settings free for it alone
proc repair_hold {margin options} {
  global hold_buffer_percent hold_cells
  if {[llength $hold_cells]} { unset_dont_use [get_lib_cells $hold_cells] }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$options
  if {[llength $hold_cells]} { set_dont_use [get_lib_cells $hold_cells] }
}

proc save_stage {stage} {
  global flow_dir design_top
  file mkdir $flow_dir/$stage
  write_def $flow_dir/$stage/$design_top.def
  write_db $flow_dir/$stage/$design_top.odb
}
