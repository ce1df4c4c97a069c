# Vltava-L2C 64 KiB derivative at 120 MHz: rev B's function in four ways of 512 sets, rev A's width, pins and pin order
kind = "block"
kit = "ihp-sg13g2"
cells = 67000                  # ceiling: twice the estimated 33,500 cells

[limits]
ir_drop_pct = 0.5              # the block's share of the 3% on each rail; the chip takes 2.5% to the feed points

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# The kit's density rules are left to the chip: their global TopMetal2 minimum can only be met by
# the chip, which owns TopMetal2 over the block. The block still carries its own fill.

[timing]
max_delay_ns = 8.333           # no crossing or asynchronous input bound longer than one core period

# clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# clocks: scan shift, every clock port at the tester's rate
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets, functional mode, from the mean clock arrival at the registers
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "stash_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 50.0                 # the DMA sits across the die

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"                     # scan and test pins in functional mode
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# port budgets, scan shift: 40% of the tester's period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port: neighbour's driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# sustained hit stream: one line every two cycles
[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

# first beat of a hit, locked or not, at most 6 cycles after acceptance
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# rev A's width of 8,455 sites by 346 rows: a die of 4,066.08 x 1,315.44 um, 5,348,684 um2, with rev A's
# channel of about 635 um between macro rows 336.46 um tall
[[goal]]
figure = "die_area_um2"
max = 5355000

# hold margin for the derivative's own metal-only changes, which can add no buffer
[[goal]]
figure = "hold_slack_ns"
min = 0.05
