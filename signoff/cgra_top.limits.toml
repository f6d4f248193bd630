# cgra_top: the array top with eight cgra_tile blocks and seven 256x64 SRAMs
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# sample streams: inputs 500 ps, outputs 450 ps
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# register port: 1.6 ns each way on reg_clk
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 1.6]

# sustained workload at II = 8: one iteration every 8 cycles, one carrier at 122.88 Msps
[[goal]]
figure = "bench_cycles_per_iteration"
max = 8.0

[[goal]]
figure = "throughput_msps"
value = "1000.0 / (period_ns * bench_cycles_per_iteration)"
min = 122.88

# outline at RTL freeze: two rows of four tiles facing the spine, channels of at most 10 um (562.032 x 190.080 um)
[[goal]]
figure = "die_area_um2"
max = 106832.0
