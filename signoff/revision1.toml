# Revision 1 of the scatter-add engine: its design, memories, scan, ports and crossings, as the
# ECO, the compact derivative and the speed grade sign it off
design = "eco/design.json"

[files]
synth = "$synth/sae.v"
def = "$layout/sae.def"
gds = "$layout/sae.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/rtl/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# Ports that the locked limits leave without a budget in a mode. In func the scan ports are
# timed like the core's fastest edge interface (the port-register chain like the register port),
# and in shift every other port gets the scan ports' 2 ns on the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks and resets carry no budget, only their driver
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_core_reset.first_stage", "u_reg_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset also reaches the register port, asserted asynchronously and released through a two-flop synchronizer on reg_clk, so that the port holds a request through a core reset and ignores the acknowledge until the core is out of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.acknowledge_level", "u_reg_reset.second_stage"]
reason = "the four-phase request and acknowledge levels, and the register port's synchronized reset, each cross through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_write", "u_regs.command_index", "u_regs.command_wdata"]
reason = "the command is held stable from before the request level rises until the acknowledge has been seen, and the core samples it only on an access that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is loaded with the acknowledge level and held until the request falls, and the port samples it only after the synchronized acknowledge"

# Tie-offs and unused address bits
[[allow]]
what = "constant_output"
names = ["drain_addr[0]", "drain_addr[1]", "drain_addr[2]", "drain_addr[3]", "drain_addr[4]", "drain_addr[5]"]
reason = "a drain beat is one 64-byte line, so the low six address bits are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored"
