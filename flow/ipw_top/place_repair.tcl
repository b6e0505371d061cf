# After placement's buffering: setup repair on placement parasitics
#
# The plan holds placed timing at SS within about 5% of the period. The
# stock flow repairs timing first after the clock tree, so its placed
# figure was the netlist as synthesized and buffered for slew only, with
# long wires on weak drivers (an INVx1 at 134 ps of slew on the scheduler's
# first input at top-route-05's first placement). The repair here works
# with ideal clocks on the same endpoints as the later ones
# (TNS_END_PERCENT), and detailed placement legalizes what it adds. The tie
# cells are split first (flow/ipw_top/tie_split.tcl), so that the repair
# and the timing after it see one load on each.
source flow/ipw_top/tie_split.tcl
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
