# Polokwane-MCR sign-off limits of the low-power version mcr-lp (release 1.2's function, outline and pins with a
# clock gate at every macro clock pin), from the specification's targets.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells, doubled because synthesis settings alone move the count by half.
cells = 100000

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

# Release 1.2's outline at 48% starting utilization and 3:2 (die 270.972 x 180.630 um, 48,946 um2;
# exactly 48% gives at most 49,100 um2)
[[goal]]
figure = "die_area_um2"
max = 49100

# Power on the busy window of the workload run at the typical corner, with the specification's per-macro IR figures
# counted in: at least 19% below release 1.2's 141.9 mW
[[goal]]
figure = "power_mw"
max = 115
