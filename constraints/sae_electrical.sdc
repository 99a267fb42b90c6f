# Derates, drivers and loads shared by every mode

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads at the ports
# Timing views of the block are written without the drivers, which would count into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports rx_credit]
set_load 10 [get_ports {drain_valid drain_addr[*] drain_data[*] cpl_valid cpl_data[*] cfg_ack cfg_rdata[*] scan_out[*]}]
