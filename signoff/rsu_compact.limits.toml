# RSU compact: the 1.0 GHz part in a smaller outline for the sixteen instances of the
# accelerator, whose die cost the outline sets. It keeps the release RTL, the clocks, the port
# budgets and the pin edges, and is signed off at the chip's current rules, the B0 ones:
# hold uncertainty 10 ps and data transition 110 ps.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 6 mW (estimate).
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x128 = 6.0

# Crossings and asynchronous inputs are bounded to one core period.
[timing]
max_slew_ns = 0.110
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# The budgets outside the block are those of the 1.0 GHz part.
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

# Throughput: a chunk takes two array passes of 1,024 rows at 256/N cycles a row,
# and everything else (weight build, drain, round 1 and ten folding rounds) fits in 8,192 cycles.
[[goal]]
figure = "chunk_cycles_beyond_array"
value = "bench_chunk_cycles - 2 * 262144 / bench_subfield_multipliers"
max = 8192

# Latency from an accepted challenge to its round's beat: at most 4P + 14 cycles.
[[goal]]
figure = "bench_round_overhead_cycles"
max = 14

# Outline: 1.25:1 and at most 90% of the 1.0 GHz part's 55,196 um2 die, so at most 49,676 um2
# (about 249.2 x 199.4 um; starting utilization about 62%).
[[goal]]
figure = "die_area_um2"
min = 49000
max = 49676
