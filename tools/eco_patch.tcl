# Synthesis of an ECO patch module with the libraries and cell choices of synth.tcl, run by gatesyn

set top $::env(PATCH_TOP)
set out $::env(PATCH_DIR)
set libs $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries as in synth.tcl, without the macros
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}

# Cells kept out, as in synth.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_dont_use {DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7*}

# Registers keep their names and polarity, so that they pair with those of the full synthesis.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top -language 1364-2005 {*}$::env(PATCH_RTL)

# The patch sits between registers of the core clock, so one period times it.
synthesize -period $::env(PATCH_PERIOD)
report_results
report_cell_usage -flat > $out/cell_usage.txt
write_netlist -flat -noattr $out/$top.v
write_register_record $out/registers.txt
