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
# them all. The cells below are the ones it swept, as make eco-late-except
# prints them from its log ("eco_late: removed").
[frozen]
start = "build/flow/ipw_bank/results/asap7/ipw_bank/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_count/_1270_", "u_count/_1285_", "u_count/_1420_", "u_count/_1421_",
  "u_count/_1422_", "u_count/_1436_", "u_count/_1437_", "u_count/_1439_",
  "u_count/_1442_", "u_count/_1443_", "u_count/_1462_", "u_count/_1463_",
  "u_count/_1467_", "u_count/_1473_", "u_count/_1479_", "u_count/_1497__6",
  "u_count/_1498__7", "u_count/_1499__8", "u_count/_1500__9",
  "u_count/_1501__10", "u_count/u_lane0_queue/_567_",
  "u_count/u_lane0_queue/_569_", "u_count/u_lane0_queue/_570_",
  "u_count/u_lane0_queue/_572_", "u_count/u_lane0_queue/_573_",
  "u_count/u_lane0_queue/_574_", "u_count/u_lane0_queue/_575_",
  "u_count/u_lane0_queue/_577_", "u_count/u_lane0_queue/_579_",
  "u_count/u_lane0_queue/_582_", "u_count/u_lane0_queue/_583_",
  "u_count/u_lane0_queue/_584_", "u_count/u_lane0_queue/_585_",
  "u_count/u_lane0_queue/_586_", "u_count/u_lane0_queue/_588_",
  "u_count/u_lane0_queue/_589_", "u_count/u_lane0_queue/_590_",
  "u_count/u_lane0_queue/_591_", "u_count/u_lane0_queue/_592_",
  "u_count/u_lane0_queue/_595_", "u_count/u_lane0_queue/_596_",
  "u_count/u_lane0_queue/_597_", "u_count/u_lane0_queue/_598_",
  "u_count/u_lane0_queue/_599_", "u_count/u_lane0_queue/_600_",
  "u_count/u_lane0_queue/_601_", "u_count/u_lane0_queue/_602_",
  "u_count/u_lane0_queue/_603_", "u_count/u_lane0_queue/_606_",
  "u_count/u_lane0_queue/_607_", "u_count/u_lane0_queue/_612_",
  "u_count/u_lane0_queue/_613_", "u_count/u_lane0_queue/_614_",
  "u_count/u_lane0_queue/_618_", "u_count/u_lane0_queue/_619_",
  "u_count/u_lane0_queue/_620_", "u_count/u_lane0_queue/_621_",
  "u_count/u_lane0_queue/_622_", "u_count/u_lane0_queue/_623_",
  "u_count/u_lane0_queue/_624_", "u_count/u_lane0_queue/_626_",
  "u_count/u_lane0_queue/_627_", "u_count/u_lane0_queue/_628_",
  "u_count/u_lane0_queue/_629_", "u_count/u_lane0_queue/_630_",
  "u_count/u_lane0_queue/_631_", "u_count/u_lane0_queue/_632_",
  "u_count/u_lane0_queue/_633_", "u_count/u_lane0_queue/_634_",
  "u_count/u_lane0_queue/_635_", "u_count/u_lane0_queue/_636_",
  "u_count/u_lane0_queue/_655_", "u_count/u_lane0_queue/_656_",
  "u_count/u_lane0_queue/_657_", "u_count/u_lane0_queue/_658_",
  "u_count/u_lane0_queue/_659_", "u_count/u_lane0_queue/_660_",
  "u_count/u_lane0_queue/_661_", "u_count/u_lane0_queue/_662_",
  "u_count/u_lane0_queue/_663_", "u_count/u_lane0_queue/_666_",
  "u_count/u_lane0_queue/_667_", "u_count/u_lane0_queue/_668_",
  "u_count/u_lane1_queue/_516_", "u_count/u_lane1_queue/_518_",
  "u_count/u_lane1_queue/_519_", "u_count/u_lane1_queue/_521_",
  "u_count/u_lane1_queue/_522_", "u_count/u_lane1_queue/_523_",
  "u_count/u_lane1_queue/_524_", "u_count/u_lane1_queue/_526_",
  "u_count/u_lane1_queue/_528_", "u_count/u_lane1_queue/_531_",
  "u_count/u_lane1_queue/_532_", "u_count/u_lane1_queue/_533_",
  "u_count/u_lane1_queue/_534_", "u_count/u_lane1_queue/_535_",
  "u_count/u_lane1_queue/_537_", "u_count/u_lane1_queue/_538_",
  "u_count/u_lane1_queue/_539_", "u_count/u_lane1_queue/_540_",
  "u_count/u_lane1_queue/_541_", "u_count/u_lane1_queue/_544_",
  "u_count/u_lane1_queue/_545_", "u_count/u_lane1_queue/_546_",
  "u_count/u_lane1_queue/_547_", "u_count/u_lane1_queue/_548_",
  "u_count/u_lane1_queue/_549_", "u_count/u_lane1_queue/_550_",
  "u_count/u_lane1_queue/_551_", "u_count/u_lane1_queue/_552_",
  "u_count/u_lane1_queue/_555_", "u_count/u_lane1_queue/_556_",
  "u_count/u_lane1_queue/_561_", "u_count/u_lane1_queue/_562_",
  "u_count/u_lane1_queue/_563_", "u_count/u_lane1_queue/_567_",
  "u_count/u_lane1_queue/_568_", "u_count/u_lane1_queue/_569_",
  "u_count/u_lane1_queue/_570_", "u_count/u_lane1_queue/_571_",
  "u_count/u_lane1_queue/_572_", "u_count/u_lane1_queue/_573_",
  "u_count/u_lane1_queue/_575_", "u_count/u_lane1_queue/_576_",
  "u_count/u_lane1_queue/_577_", "u_count/u_lane1_queue/_578_",
  "u_count/u_lane1_queue/_579_", "u_count/u_lane1_queue/_580_",
  "u_count/u_lane1_queue/_581_", "u_count/u_lane1_queue/_582_",
  "u_count/u_lane1_queue/_583_", "u_count/u_lane1_queue/_584_",
  "u_count/u_lane1_queue/_585_", "u_count/u_lane1_queue/_604_",
  "u_count/u_lane1_queue/_605_", "u_count/u_lane1_queue/_606_",
  "u_count/u_lane1_queue/_607_", "u_count/u_lane1_queue/_608_",
  "u_count/u_lane1_queue/_609_", "u_count/u_lane1_queue/_610_",
  "u_count/u_lane1_queue/_611_", "u_count/u_lane1_queue/_612_",
  "u_count/u_lane1_queue/_615_", "u_count/u_lane1_queue/_616_",
  "u_count/u_lane1_queue/_617_", "u_link_port/_109_", "u_link_port/_110_",
  "u_link_port/_111_", "u_link_port/_112_", "u_link_port/_113_",
  "u_link_port/_114_", "u_link_port/_115_", "u_link_port/_116_",
  "u_link_port/_180_", "u_link_port/_181_", "u_write/_1466__40",
  "u_write/_1467__41", "u_write/_1468__42", "u_write/_1469__43",
  "u_write/_1470__44"
]
reason = "the late change gave new cones to the count unit's drop, op_valid, lane turn and lane queues (pointers, fill, read registers and the clock-gate enables of their stores) and to the link macro's constant word bits 27 to 31, and the gates of the old cones were swept once nothing read them"
