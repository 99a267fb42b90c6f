# Speed grade: settings that differ from the compact derivative

# The derivative's outline, pins, macros, grid and zones
source [file join [file dirname [info script]] compact.tcl]

# Power grid
# At 800 ps the static drop peaks in the first rows of the crossbar window, just above the
# parking mouth band, between the two pairs that the window keeps there. The window starts 8 um
# higher, so that those rows keep the dense pairs and their stacks.
set crossbar_window_floor 8.0

# Above that, the drop peaked at 1.51% on VDD in the rows at y = 68 to 80 um, midway between
# the pairs at 55.4 and 77.0 um, where the cells stand at 60 to 80%. The pair between them, at
# 66.2 um, keeps its stacks over the first 18 um of the window, below the rows where the
# crossbar's overflow lies (y = 80 to 98 um). Holding those cells to 55% instead moved them
# against the pair at 77.0 um and took the overflow from 58 to 160 tracks.
set crossbar_low_band {18.0 2 0}

# Ready logic
# The registers behind drain_ready and cpl_ready and the clock gates that drain_ready enables
# stand in a column along the east edge, over the span of the drain and completion pins.
set ready_logic_patterns {
  u_drain.beats_held* u_drain.skid_* u_drain.data_valid* u_drain.drain_valid* u_drain.serial*
  u_drain.cpl_valid* u_drain.record_* u_drain.g_group*.u_skid_gate* u_drain.g_group*.u_output_gate*
}
set ready_logic_width 20.0

# Ready gates
# The drain's skid gates hang one buffer below their leaf. Their flops feed only the output
# registers, while the output gates keep their place, since their flops are port registers.
set ready_gate_patterns {u_drain.g_group*.u_skid_gate*.u_cell}
set ready_gate_branch_cell BUFx4_ASAP7_75t_L

# ECO
# Sign-off found 98 scan enable pins in the ingress and expander at up to 336 ps of slew at SS,
# over the 320 ps limit, behind one repair buffer with 97 loads that the functional constraints,
# which hold the enable at 0, never showed to repair.
set scan_enable_repair 1
