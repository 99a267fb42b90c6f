# Resets and clock crossings, the same in every mode

source [file join [file dirname [info script]] sae_period.sdc]

# Resets
# rst_n is asserted without a clock and released through the core reset synchronizer, and through
# a second one on reg_clk in the register port. Only its wires to their clear pins are bounded, to
# one core cycle, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n does the same for the register port, bounded to one reg_clk cycle.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 5000
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# Each path into the other domain is bounded to one core cycle, well inside the two cycles that
# the synchronizer takes, and has no hold check, because the two clocks keep no phase.

# The request level enters the core domain through its synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells u_regs.request_level*] \
  -to [get_pins u_regs.u_request_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_cells u_regs.request_level*] -to [get_pins u_regs.u_request_sync.first_stage*/D]

# The command is held from before the request level rises until the acknowledge returns, so the
# core reads it without a synchronizer once the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_cells u_regs.command_*] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_cells u_regs.command_*] -to [get_clocks clk]

# The acknowledge level returns to the register port through its synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells u_regs.acknowledge_level*] \
  -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_cells u_regs.acknowledge_level*] -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D]

# The read data is held from before the acknowledge level rises until the next access, so the
# port takes it into cfg_rdata once the synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency -from [get_cells u_regs.core_rdata*] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_cells u_regs.core_rdata*] -to [get_clocks reg_clk]

# The register port's synchronized reset enters the core domain through its own synchronizer,
# so that the core ignores the request level until the port has left reset.
set_max_delay -ignore_clock_latency -from [get_cells u_reg_reset.second_stage*] \
  -to [get_pins u_regs.u_port_alive_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_cells u_reg_reset.second_stage*] -to [get_pins u_regs.u_port_alive_sync.first_stage*/D]
