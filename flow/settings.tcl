# Layout settings, by stage

# Design and kit
set design_top $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set func_sdc $::env(FUNC_SDC)
set netlist $::env(NETLIST)
set vt_flavours {L SL R}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set stage_macros {fakeregfile_128x64}
set parking_data_macro fakeram7_64x256
set parking_tag_macro fakeram7_64x28

# Floorplan
# The outline was fixed at RTL freeze, at 66% of the frozen netlist's cells and macros in a
# 3:2 core, and no longer follows synthesis.
set core_utilization 0.66
set core_aspect 1.5
set core_rows 507
set core_sites 3804
set core_space 1.08
set west_zone_width 90.0
set parking_channel 10.0
set mouth_reach 6.0
set mouth_depth 6.0
set tag_gap 0.96
set bank_channel_least 5.0
set bank_channel_blockage {}
set macro_grid 0.432
set macro_pin_track_offset 0.016
set macro_halo 1.0
set tap_distance 25.0
set pin_edge_margin 2.0
set tag_logic_patterns {}
set tag_logic_size {}
set ready_logic_patterns {}
set ready_logic_width {}

# Power grid
# Strap lists give width, spacing, pitch and offset in um, or width, pitch and offset where VSS
# and VDD alternate evenly. M8 follows the M6 straps, and M7 and M9 stand four to a bank pitch.
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 5.4 0.513}
set m7_width 0.544
set m8_width 1.6
set m9_width 1.6
set pin_edge_gap {0.9 0.6}
set macro_m5_strap {0.12 0.072 2.16 1.0}
set tag_m6_strap {0.288 1.5 0.6}
set tag_grid_halo {1.0 0.5}
set grid_halo 1.0
set m5_sparse_windows {}
set crossbar_window_floor 0.0
set crossbar_low_band {}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
# Synchronizer stages keep their plain flops, so no scan path enters a first stage.
set scan_keep {*.first_stage* *.second_stage*}
set scan_chains 16
set scan_port_chains {15}

# Placement
# Repairs keep a tenth of each slew limit in hand, since routed wires read slower.
set slew_margin 10
set place_density 0.72
set place_seed 1
set stall_pattern *stall*
set broadcast_pattern *u_issue.r_*

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_max_skew 30
set cts_even_out 0
set ready_gate_patterns {}
set ready_gate_branch_cell {}
set hold_margin 10
set hold_buffer_percent 40
set routed_hold_margin 5
set hold_options {}
set routed_hold_options {}
set hold_cells {}

# Global route
set groute_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# ECO
set eco_patches {}
set scan_enable_repair 0

# Final
# Fillers of every flavour in use, since a gap takes the implant of its neighbours.
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Derivative
# A derivative lays out the same design in an outline of its own. Its settings file replaces
# the values above that it names.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_VARIANT).tcl]
}
