include = "signoff/ipw_bank.limits.toml"
design = "designs/ipw_bank_eco.json"

# The bank after the late change, taken as an ECO on the signed-off bank.
# Synthesis of the patched RTL is the reference for equivalence.
[files]
synth = "build/flow/ipw_bank/results/asap7/ipw_bank/late_synth/1_synth.v"
odb = "build/flow/ipw_bank/results/asap7/ipw_bank/late/6_final.odb"
gds = "build/flow/ipw_bank/results/asap7/ipw_bank/late/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ipw_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ipw_bank.sdc"]

# Partition budgets: every input arrives 600 ps into the cycle, and every
# output is used 600 ps before the next edge, in both modes.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The new flops are scan flops stitched into the chains like the others, so
# scan_en is held low here as for the signed-off bank.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and ties the outputs low"

# Against the signed-off bank. No routed cell moves, since the ECO locks
# them all; the cells below are the ones it swept, as its log lists them
# ("eco_late: removed").
[frozen]
start = "build/flow/ipw_bank/results/asap7/ipw_bank/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_count/_1467_", "u_count/_1473_", "u_count/_1481_", "u_count/_1482_",
  "u_count/_1483_", "u_count/_1497__6", "u_count/_1498__7", "u_count/_1499__8",
  "u_count/_1500__9", "u_count/_1501__10", "u_link_port/_075_",
  "u_link_port/_077_", "u_link_port/_082_", "u_link_port/_087_",
  "u_link_port/_088_", "u_link_port/_090_", "u_link_port/_095_",
  "u_link_port/_096_", "u_link_port/_098_", "u_link_port/_099_",
  "u_link_port/_100_", "u_link_port/_102_", "u_link_port/_103_",
  "u_link_port/_104_", "u_link_port/_106_", "u_link_port/_109_",
  "u_link_port/_110_", "u_link_port/_111_", "u_link_port/_112_",
  "u_link_port/_113_", "u_link_port/_114_", "u_link_port/_115_",
  "u_link_port/_116_", "u_link_port/_177_", "u_link_port/_178_",
  "u_link_port/_179_", "u_link_port/_180_", "u_link_port/_181_",
  "u_link_port/_183_", "u_link_port/_184_", "u_link_port/_186_",
  "u_link_sram/place1733", "u_walk/_105_", "u_walk/_122_", "u_walk/_123_",
  "u_walk/_124_", "u_walk/_126_", "u_walk/_127_", "u_walk/_137_",
  "u_walk/_138_", "u_walk/_139_", "u_walk/u_buffer/_165_",
  "u_walk/u_buffer/_167_", "u_walk/u_buffer/_168_", "u_walk/u_buffer/_170_",
  "u_walk/u_buffer/_173_", "u_walk/u_buffer/_177_", "u_walk/u_buffer/_178_",
  "u_walk/u_buffer/_217_", "u_walk/u_buffer/_218_", "u_walk/u_buffer/_235_",
  "u_walk/u_buffer/_236_", "u_walk/u_buffer/_237_", "u_walk/u_buffer/_238_",
  "u_write/_1466__40", "u_write/_1467__41", "u_write/_1468__42",
  "u_write/_1469__43", "u_write/_1470__44"
]
reason = "the late change replaced the logic of the count write-back request and what follows from it (the link port's arbitration, the link macro's address, enable and data select, the walk buffer's credits and a clock gate's enable), and these gates and buffers were swept once nothing read them"
