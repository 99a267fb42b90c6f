# Synthesis of the top at the slow corner with gatesyn

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set libs $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first, so that it sets the units and gives the flops, then SLVT. RVT serves only for the
# instantiated clock gates and the port driver of the constraints. Macros come last, in ns.
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $libs/$macro.lib
}

# Cells kept out
# The kit's smallest and fractional sizes crowd the pins, RVT stays for the instantiated cells,
# and SLVT registers would raise leakage for no gain on the register paths.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# DFFHQx4 has no scan twin, and the negative-edge and latch kinds have no place in this design.
set_dont_use {DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7*}

# Design rules
# Registers keep their names, their polarity and their duplicates, so that the RTL check of
# sign-off and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Sources, with the lane count of the top
read_rtl -top $top -language 1364-2005 -parameter LANES=$::env(DESIGN_LANES) {*}$::env(DESIGN_RTL)

read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/$top.v
write_register_record $out/registers.txt

# Cell counts by kind and by threshold voltage
set cells [get_cells *]
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0]
set area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro] || [string match fake* $master]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $master]} {
    dict incr counts RVT
  }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $out/cell_counts.txt w]
dict for {name value} $counts { puts $report [format "%-12s %8d" $name $value] }
puts $report [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
puts $report [format "%-12s %8.1f" area_um2 $area]
close $report
