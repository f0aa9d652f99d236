# Helmond-DRE, level dre: the specification's limits

kind = "block"
kit = "asap7"

# a ceiling, not the planned size: twice the estimate of about 50,000 cells,
# since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2

# signal on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port; the west edge (desc_*) has this budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# west edge, descriptor input
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# east edge, disparity output
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge, memory fabric
[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmap_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge, reset
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# frame budget: 1.65 M cycles for 1920x1200, scaled to the 1920x48 workload frame
[[goal]]
figure = "bench_frame_cycles"
max = 66000

# arrival to departure of a beat without stalls
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline fixed at RTL freeze: 56% utilization, core 249.21 x 167.67 um,
# die 253.53 x 171.99 um with its 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 43605
