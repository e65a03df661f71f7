# Polokwane-MCR sign-off limits of the 12-bank derivative mcr-48k (384 cells, 48 KB), from the specification's targets.
kind = "block"
kit = "asap7"

# Planned size at 12 banks is about 57,000 cells (trial synthesis at 12 banks plus release 1.1's bounded read wait),
# doubled because synthesis settings alone move the count by half.
cells = 114000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR analysis power per macro instance.
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_32x46 = 1.0 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress link
[[timing.port]]
name = "in_credit*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Egress links
[[timing.port]]
name = "eg*_credit*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eg*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained fanout-4 ingress rate, flits accepted per 1,000 cycles
[[goal]]
figure = "bench_fanout4_flits_per_kcycle"
min = 950

# Head-flit latency from ingress to every branch's egress without contention
[[goal]]
figure = "bench_unloaded_head_latency_cycles"
max = 12

# Outline at 48% starting utilization and 3:2, fixed at the derivative's RTL freeze (die 292.032 x 194.670 um,
# 56,850 um2 at 48.0% of the frozen netlist; the limit leaves 0.3% for the placement grid)
[[goal]]
figure = "die_area_um2"
max = 57000
