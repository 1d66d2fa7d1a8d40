# Stratford-TBR sign-off limits, from the specification.
# Times in ns, loads in fF.

kind = "block"
kit = "asap7"

# Planned size. The first estimate was about 50,000 placed instances. Synthesis
# at the smallest entry count (16) gives about 97,000 cells by sign-off's count
# (run signoff-3), so the planned size is corrected to 100,000.
cells = 100000

[limits]
# Static IR drop per rail, with power fed at M7 points only.
ir_drop_pct = 2.5

# Signals and grid on M1 to M7, nothing above.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the IR analysis. The specified figures are 2.5 mW for each
# 256x128 SRAM and 1.0 mW for each 128x64 register file at full activity.
# Sign-off adds any power.macro_mw to the macros' own Liberty power, which is
# dominated by their clock pins and is already above those figures (about
# 3.1 and 6.1 mW at the workload in run signoff-3), so nothing is added and
# the analysis stays at or above the specified power.

# Clocks. The AXI4-Lite clock is half the core clock and must come before "*".
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Ports. Decoders abut the south edge.
[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Fabric router across a channel on the north edge.
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port on the AXI4-Lite clock, west edge.
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Core reset, lite_phase and the rest: half a core period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz from the tester.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Egress throughput, from the sustained workload.
[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 16.0

# Ingress: one beat per port per cycle in bursts, measured on blocks that a
# port is offered back to back while its ring has room.
[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.0

# Last beat to feedback without contention.
[[goal]]
figure = "bench_feedback_latency_cycles"
max = 18

# Outline fixed at RTL freeze: die 520.722 x 119.070 um, from a 4.5:1 core at
# 48% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 62001.4
max = 62003.4

[[goal]]
figure = "die_width_um"
min = 520.71
max = 520.73

[[goal]]
figure = "die_height_um"
min = 119.06
max = 119.08
