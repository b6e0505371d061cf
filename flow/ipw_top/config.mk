# ipw_top, the top level over eight hardened banks, on ORFS asap7

export DESIGN_NAME = ipw_top
export PLATFORM = asap7

TOP_DIR = flow/ipw_top

# Sources
# The bank comes in as its abstract, so its RTL stays out of synthesis.
export VERILOG_FILES = rtl/ipw_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = sdc/ipw_top.sdc
export SYNTH_HDL_FRONTEND = slang

# Bank abstract
BANK_VIEWS ?= build/flow/ipw_bank/results/asap7/ipw_bank/base
export ADDITIONAL_LEFS = $(BANK_VIEWS)/ipw_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/ipw_bank_slow.lib
# The GDS merge takes the routed bank's layout; only the final stage reads it.
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/ipw_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/ipw_bank_fast.lib
export HOLD_SLACK_MARGIN = 10

# Synthesis
# Same mapping and clock gating script as the bank, with no clock gates in
# the modules whose enables do not leave time for one. A gate's clock comes
# ahead of its registers' by the branch that the tree builder hangs below
# it, so its enable must settle that much earlier. After the top's tree at
# top-route-01 the enables missed their gates by up to 400 ps, in 90 of 180
# gates: the descriptor output stage (qm_desc_ready), the ingress and its
# skid buffer, the offer queues, the AXI4-Lite registers, the rewrite table
# and the release port's buffer (runs/top-cts-02.rst); the scheduler
# followed at top-signoff-03, where a gate's enable gave the worst setup
# path (-51.1 ps) and its leaf the only clock slew miss. Their registers
# keep a plain enable, a multiplexer in front of the flop.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = flow/ipw_bank/synth.tcl
export IPW_UNGATED_MODULES = ipw_desc_output ipw_fifo ipw_ingress ipw_offer_queue ipw_registers ipw_rewrite_table ipw_schedule

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# Placement
# The spine was sized from its track demand, and the placer's congestion
# model counts every bank as blocked up to M6, so it inflates cells all over
# without converging. We leave routability to the floorplan and keep the
# density low instead: at 0.5 the register and AXI4-Lite logic bunched in
# the middle of the spine and global routing overflowed there.
# Cells of the north and south ports can end global placement over a bank,
# up to 100 um from the nearest row, so the legalizer may move them that far.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0

# One timing-driven pass, at 50% overflow. With the netlist of fewer clock
# gates and the read return's column modules, the timing-driven passes abort
# inside OpenSTA (RequiredCmp::requiredsSave, under the resizer's
# rebuffering) in the stock list of passes, in a single pass at 63% and at
# 63% with 5% of the nets reweighted; single passes at 79% and at 50%
# complete. At 50% the top placed at -374 ps, at 79% at -499 ps, and without
# timing-driven placement at -1,269 ps (runs/top-route-02.rst).
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 50

export DETAIL_PLACEMENT_ARGS = -max_displacement {20 120}
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_post.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl

# Scan chains
# Four chains of the top's own, three on clk and one on clk_axi, after the
# banks' sixteen, swapped after the floorplan and stitched in place_post.tcl.
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_OFFSET = 16
export SCAN_HALF_RATE_CELL = *u_clk_axi_buf

# Clock tree
# The builder clocks the top's registers and clock gates; the banks take a
# trunk of their own from the clk port to the middle of the spine and one
# tap a column, delayed so that the banks' registers, behind the insertion
# delay of the bank's slow view, are clocked with the top's registers
# (flow/ipw_top/cts_pre.tcl and cts_post.tcl). Repair after the tree is the
# bank's (flow/common/cts_post.tcl).
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export IPW_FLOW_SDC = $(SDC_FILE)
export IPW_FLOW_EXCEPTIONS = $(TOP_DIR)/flow_exceptions.sdc
# The tree is built from SLVT buffers with the builder's own clustering, and
# without a spacing rule on any clock net. On top-route-09's placement the
# registers were clocked at 380 ps on average at SS before repair (343 to
# 409 ps), against 435 ps with the stock LVT buffers. Clusters of 40 within
# 80 um and a buffer every 100 um took the mean to 309 ps but spread the
# registers over 185 ps after the tree at top-route-11, and the banks set
# the arrival in any case (runs/top-route-10.rst).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Repair after the tree and after global routing works on every violating
# endpoint. With 1,706 endpoints failing by up to 1.1 ns that took over 20
# minutes for 40 ps, and the worst 5% were repaired instead; since
# top-route-05 about a hundred endpoints fail after global routing, by under
# 65 ps.
export TNS_END_PERCENT = 100

# Slew and capacitance margins for repair_design. At closing-01 sign-off read
# slews up to 0.40 ns against 0.32 ns on 480 pins at SS (offer flags and the
# rewrite table), and 26.7 fF against 23.0 fF on two gates, where the flow's
# estimates had passed them; the ECO stage repairs what is left against the
# extracted parasitics.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export IPW_ECO_REPAIR_DESIGN = 10

# Routing layers
# M8 and M9 carry only the supply mesh. Global routing needs M8 as a dummy
# top layer to see M7 over the banks.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export IPW_GRT_LAYERS_TCL = $(TOP_DIR)/grt_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route.tcl

# Final report
# The platform gives M8 and M9 no resistance, so the flow's own drop analysis
# would stop on the top's mesh (PSM-0021). The final report leaves it out;
# the top's drop is measured by sign-off from the bump sites and by
# `make targets`, with resistances of their own.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
