# Hoopoe-PTW kit-update ECO limits: the same as the frozen block's
kind = "block"
kit = "asap7"

# planned size: about 50,000 standard-cell instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro powers for IR drop: 256-word 3.5 mW, 64-word 1.5 mW, 1R1W 5 mW
[power.macro_mw]
fakeram7_256x34 = 3.5
fakeram7_256x32 = 3.5
fakeram7_64x21 = 1.5
fakeram7_64x28 = 1.5
fakeregfile_64x64 = 5.0
fakeregfile_128x64 = 5.0

# SS 0.63 V 100 C for setup and hold, FF for hold, TT for power
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# core clock 850 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

# control clock 100 MHz, asynchronous
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# TLB channels, across the die
[[timing.port]]
name = ["tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.530]

# AXI read port
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port on the control clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift: every timed port, at the register port's budget for a 100 MHz interface
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: sustained walks per memory round trip equal the walk-table depth
[[goal]]
figure = "walks_per_depth"
value = "bench_walks_per_round_trip / bench_walk_table_depth"
min = 0.95

# a miss reaches its first descriptor read within six cycles without contention
[[goal]]
figure = "bench_miss_to_read_cycles"
max = 6

# one miss accepted per cycle between cache fills
[[goal]]
figure = "bench_misses_per_cycle"
min = 0.99

# two translations returned per cycle
[[goal]]
figure = "bench_translations_per_cycle"
min = 1.95

# two translations returned per cycle with cold caches too: a release reached through continuations, with
# misses that alternate between pages
[[goal]]
figure = "bench_translations_per_cycle_cold"
min = 1.95

# outline at RTL freeze: 52% starting utilization of the L-shaped core gives 208.0 x 129.6 um (bounding box)
[[goal]]
figure = "die_area_um2"
max = 27000
