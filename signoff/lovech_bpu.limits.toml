# Lovech-BPU sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fetch_req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fetch_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rv_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
# Macro power at the block's 1.2 GHz clock: the requirements' 1.0 GHz figures
# scaled by 1.2, as for the derivative
macro_mw.fakeram7_128x64 = 3.6
macro_mw.fakeregfile_128x64 = 6.0
macro_mw.fakeram7_64x256 = 7.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_block"
max = 96

# Outline fixed at the RTL freeze: a 1.5:1 core at 54% starting utilization,
# 239.328 x 159.570 um, in a die of 250.776 x 171.450 um
[[goal]]
figure = "die_area_um2"
min = 42990
max = 43000
