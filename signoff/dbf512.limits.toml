# Hooghly-DBF 512, the 512-beam derivative of dbf: the specification's limits for the level dbf512.
# Corners are the kit's defaults: ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold).
kind = "block"
kit = "sky130hd"

# Planned size is about 36,500 cells (dbf's 35,900 placed, plus the banked
# beam-state memories, the wider beam index and the spare clusters); this is a
# ceiling at twice that.
cells = 73000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.2

# Functional mode: beam clock 80 MHz, fabric clock 50 MHz, setup uncertainty 3% of each period.
[[timing.clock]]
name = "beam_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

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

# Port budgets in functional mode; a ready input takes its interface's budget.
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
min = 80.0

# Outline, fixed at RTL freeze: 48% utilisation of the core by cells, taps and
# macros (2.928 mm2 at freeze, routed), about 1.5:1, plus the pin margin. That
# gives a core of about 3,025 x 2,017 um and a die of about 6.209 mm2; the
# window holds utilisation between about 47.6% and 48.4%.
[[goal]]
figure = "die_area_um2"
min = 6.157e6
max = 6.260e6
