# RSU 1.2 GHz speed grade: the same block for the 9.6 Gb/s pseudo-channel (32 DQ at 9.6 Gb/s
# gives 256 bits every 0.833 ns). It drops into the same place in the chip as the 1.0 GHz part:
# the same outline, pins and edges. It is signed off at the chip's current rules, the B0 ones:
# hold uncertainty 10 ps and data transition 110 ps.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 6 mW at 1.0 GHz; its access power scales with the clock, 7.2 mW at 1.2 GHz.
[power]
macro_mw.fakeram7_64x256 = 7.2
macro_mw.fakeram_256x128 = 7.2

# Crossings and asynchronous inputs are bounded to one core period.
[timing]
max_slew_ns = 0.110
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The budgets outside the block are wire and logic delays of the memory fabric, the transcript
# unit and the chip's register bus, so they stay as at 1.0 GHz.
[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["chal_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput in cycles is the architecture's, as at 1.0 GHz: two array passes of 1,024 rows at
# 256/N cycles a row, and everything else within 8,192 cycles.
[[goal]]
figure = "chunk_cycles_beyond_array"
value = "bench_chunk_cycles - 2 * 262144 / bench_subfield_multipliers"
max = 8192

# Latency from an accepted challenge to its round's beat: at most 4P + 14 cycles.
[[goal]]
figure = "bench_round_overhead_cycles"
max = 14

# The outline of the 1.0 GHz part: 262.764 x 210.060 um.
[[goal]]
figure = "die_area_um2"
min = 55190
max = 55200
