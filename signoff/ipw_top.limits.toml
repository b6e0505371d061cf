# ipw_top: the ingress packet writer, with its bank partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 2.5% static drop, bumps to partition pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock and the divided AXI4-Lite clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["clk_axi", "s_axi_aclk"]
modes = ["func"]
period_ns = 1.882

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_axi", "s_axi_aclk"]
modes = ["shift"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# Scan shift: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional port budgets by interface
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["qm_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload and egress read latency
[[goal]]
figure = "bench_throughput_pct"
min = 99.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# Outline at the RTL freeze: 535.68 x 281.34 um, two rows of four partitions
[[goal]]
figure = "die_area_um2"
max = 150709
