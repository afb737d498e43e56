# Limits of the atomic cache top level, from the specification.
# Utilization, channel widths, skew, insertion delay, SLVT share, clock gating and the power ratios are measured by the project's own scripts.
kind = "block"
kit = "asap7"
# The top's own logic. The first estimate of 17,000 left out the bank request queues and the
# column buffers that the plan puts at the top; it synthesized to 49,818 cells at RTL freeze,
# which is the planned size from then on.
cells = 50000

[limits]
ir_drop_pct = 1.7                  # 3% at 1.25 x full load is 2.4% at full load, shared 0.7% bank and 1.7% top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Test access port, in every mode.
[[timing.clock]]
name = ["jtag_tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every other clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# Load-store unit request and response ports.
[[timing.port]]
name = ["lsu*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# L2 request and fill ports; the L2 is farther away.
[[timing.port]]
name = ["l2_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0
against = "mean"

# AHB-Lite slave on the fabric clock.
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Test access port, a quarter of its period.
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Every port in scan shift, a fifth of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Drivers and loads of the clock, reset and scan ports outside scan shift.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate of the full-load run: two requests offered per cycle.
[[goal]]
figure = "bench_ops_per_cycle"
min = 1.9

# A block-scope hit without contention.
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline, fixed at RTL freeze from 52% partition utilization: 592 um x 296 um.
[[goal]]
figure = "die_area_um2"
max = 175232.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
