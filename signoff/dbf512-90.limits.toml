# Hooghly-DBF 512 at 90 MHz: the specification's limits for the level dbf512-90,
# the speed grade of dbf512. Corners are the kit's defaults: ss_100C_1v60 (setup),
# tt_025C_1v80, ff_n40C_1v95 (hold).
kind = "block"
kit = "sky130hd"

# Planned size is about 39,000 placed cells (dbf512's 37,677 placed, plus up to
# 5% for faster adders and multipliers and more repair); this is a ceiling at twice that.
cells = 78000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.2

# Functional mode: beam clock 90 MHz (11.11 ns, a half period of whole picoseconds), fabric
# clock 50 MHz, setup uncertainty 3% of each period.
[[timing.clock]]
name = "beam_clk"
modes = ["func"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: both clocks at 20 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets in functional mode, in nanoseconds as for dbf512; a ready input
# takes its interface's budget.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# Signals on met1 to met4, power grid on met4 and met5.
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is counted active at 4 mW for power and static IR drop.
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0 }

# Sustained throughput of one pair per cycle, printed by the bench's workload run
# as 'FIGURE throughput_mpairs_per_s <value>'.
[[goal]]
figure = "bench_throughput_mpairs_per_s"
min = 90.0

# Outline from the grade's RTL freeze (Hooghly-DBF specification, section RTL
# freeze of dbf512-90): the drop-in outline of dbf512, die 3,045.24 x 2,038.76 um,
# 6.209 mm2. For the grade's routed cell, tap and macro area at 1.5:1 the window
# holds utilisation between about 47.6% and 48.4%.
[[goal]]
figure = "die_area_um2"
min = 6.166e6
max = 6.269e6
