# Bluetail-SAE scatter-add engine, 1.25 GHz speed grade in the compact outline: limits from the specification
kind = "block"
kit = "asap7"
cells = 146000

[limits]
# the block's share of the 3% per rail; the chip grid takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_64x256 = 2.5, fakeram7_64x28 = 2.5 }

# core clock, functional mode, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# register port clock, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress link and its credits, the receive layer abuts the block
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# drain write port to the NoC stop
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# completion port to the NoC stop
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on reg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload on independent lines, share of the lanes' peak line rate
[[goal]]
figure = "bench_line_rate_pct"
min = 95

# the compact outline of release 2.0, which the speed grade replaces in place
[[goal]]
figure = "die_area_um2"
max = 26560
