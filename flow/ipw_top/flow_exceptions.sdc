# Flow-only exceptions, read after the top's SDC from the clock tree on

# With the slow and fast corners loaded in one session, the forwarded
# s_axi_aclk takes its latency from a mix of them (slow data against a fast
# strobe), and repair chased AXI4-Lite port paths by over a nanosecond that
# sign-off, one corner at a time, does not see. Sign-off times these ports.
set_false_path -to [get_ports s_axi_* -filter "direction == output && name != s_axi_aclk"]
set_false_path -from [get_ports s_axi_* -filter "direction == input"]

# clk_axi is timed against clk in the flow. With both corners loaded, the
# fast corner still takes the slow corner's latency up to the divider, which
# is clocked from the port through its delay buffers (flow/ipw_top/
# cts_post.tcl; 360 ps at SS in top-route-04, against 600 ps when it hung at
# the end of the register tree), so hold repair between the clocks works on
# misses larger than one corner has. With one corner loaded the AXI4-Lite read
# from clk_axi into clk had failed by 1.2 ns at SS (top-route-03), which the
# flow's repair never saw while these paths were cut.
