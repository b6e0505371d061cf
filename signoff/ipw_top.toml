include = ["signoff/ipw_top.limits.toml", "flow/ipw_top/ipw_top.bumps.toml"]
design = "design.json"
patience = 4

# The bank's views: the routed bank after its timing ECO. CI's early run
# takes the placed bank's instead (-D bank_views=...).
# The top that sign-off judges: the routed top after its five ECO rounds (make
# top-eco5). A run on the routed top before its ECO takes
# -D top_final=.../base.
[vars]
bank_views = "build/flow/ipw_bank/results/asap7/ipw_bank/eco"
top_final = "build/flow/ipw_top/results/asap7/ipw_top/eco5"

[files]
synth = "build/flow/ipw_top/results/asap7/ipw_top/base/1_synth.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ipw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ipw_top_shift.sdc"]

# The bank partition, hardened once and placed eight times
[[macro]]
name = "ipw_bank"
lef = "$bank_views/ipw_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/ipw_bank_slow.lib", typical = "$bank_views/ipw_bank_typ.lib", fast = "$bank_views/ipw_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and ties the outputs low"

# The multicycle path from the AXI4-Lite port enable rests on the bench's check
# that the handshake outputs change only where s_axi_aclk rises.
[[fault]]
patch = "tests/faults/axi_enable_off_edge.patch"
fails = "bench"

# The bench's checks at the north port: a pair taken twice, and a pair that
# changes while qm_desc_ready is low.
[[fault]]
patch = "tests/faults/desc_repeat_on_rise.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/desc_drop_on_fall.patch"
fails = "bench"

# Port bits that the AXI4-Lite protocol leaves fixed or unused here
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses (interface, registers), so the byte offset is not decoded"

# The scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank_*.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 every scan multiplexer takes its functional input, so the scan inputs, which the func SDC leaves untimed, reach no flop; shift mode times them against clk"

# The clock divider's flop is clocked from the clk port through its own
# delay buffers, ahead of the register tree, so that clk_axi, which it
# drives through the AXI4-Lite clock tree, reaches its registers at clk's
# mean arrival (flow/ipw_top/cts_post.tcl). It is on a port path only
# through rst_n, which holds the divider. Sign-off on top-route-04 read it
# 197 ps before the mean at SS, the only port register outside the window.
[[timing.offset]]
name = ["u_clock_divider/clk_axi_high*"]
reason = "the divider's flop is clocked ahead of the tree so that clk_axi reaches its registers at clk's mean arrival; it meets rst_n only"
