# Flow-only exceptions, read after the top's SDC from the clock tree on

# With the slow and fast corners loaded in one session, the forwarded
# s_axi_aclk takes its latency from a mix of them (slow data against a fast
# strobe), and repair chased AXI4-Lite port paths by over a nanosecond that
# sign-off, one corner at a time, does not see. Sign-off times these ports.
set_false_path -to [get_ports s_axi_* -filter "direction == output && name != s_axi_aclk"]
set_false_path -from [get_ports s_axi_* -filter "direction == input"]

# clk_axi is timed against clk in the flow. Its divider is clocked from the
# port (flow/ipw_top/cts_post.tcl), so the slow corner's latency up to the
# divider, which the fast corner also takes with both corners loaded, is one
# buffer's: about 50 ps too late at FF, against 300 ps when the divider hung
# at the end of the register tree (top-route-03). With one corner loaded the
# AXI4-Lite read from clk_axi into clk failed there by 1.2 ns at SS, which
# the flow's repair never saw while these paths were cut.
