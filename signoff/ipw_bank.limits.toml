# ipw_bank: the bank partition, hardened once and placed N times in ipw_top
kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 cells of one bank

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 7.0
fakeram7_64x256 = 6.0
fakeram7_256x32 = 3.0

# Core clock, functional and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# Outline at the RTL freeze: 112.21 x 109.89 um, the starting utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 12331
