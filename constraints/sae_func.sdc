# Functional mode of the scatter-add engine (ps, fF)

# Clocks
source [file join [file dirname [info script]] sae_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# Scan enable is low in functional operation and capture, and only the shift mode times it high.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sae_electrical.sdc]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Ingress link
set rx_inputs [get_ports {rx_valid rx_data[*] rx_op[*] rx_row[*] rx_col[*] rx_stride[*] rx_seq[*] rx_epoch}]
set_input_delay {*}$core_edge -max 340 $rx_inputs
set_input_delay {*}$core_edge -min 0 $rx_inputs
set_output_delay {*}$core_edge -max 340 [get_ports rx_credit]
set_output_delay {*}$core_edge -min 0 [get_ports rx_credit]

# Drain write port
set_input_delay {*}$core_edge -max 425 [get_ports drain_ready]
set_input_delay {*}$core_edge -min 0 [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_addr[*] drain_data[*]}]
set_output_delay {*}$core_edge -max 425 $drain_outputs
set_output_delay {*}$core_edge -min 0 $drain_outputs

# Completion port
set_input_delay {*}$core_edge -max 425 [get_ports cpl_ready]
set_input_delay {*}$core_edge -min 0 [get_ports cpl_ready]
set cpl_outputs [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_edge -max 425 $cpl_outputs
set_output_delay {*}$core_edge -min 0 $cpl_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$port_edge -max 2000 $cfg_inputs
set_input_delay {*}$port_edge -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$port_edge -max 2000 $cfg_outputs
set_output_delay {*}$port_edge -min 0 $cfg_outputs

# Scan ports, idle here, with half a cycle on the clock of their chain
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set port_chains {15}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set port_scan_in [get_ports [lmap chain $port_chains {string cat scan_in\[$chain\]}]]
set port_scan_out [get_ports [lmap chain $port_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core_edge -max 425 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 425 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$port_edge -max 2000 $port_scan_in
set_input_delay {*}$port_edge -min 0 $port_scan_in
set_output_delay {*}$port_edge -max 2000 $port_scan_out
set_output_delay {*}$port_edge -min 0 $port_scan_out

source [file join [file dirname [info script]] sae_crossings.sdc]
