include = ["signoff/jambolan_tlb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/base/synth.v"
def = "$flow/results/asap7/jambolan_tlb/base/3_place.def"
gds = "$flow/results/asap7/jambolan_tlb/base/6_final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_request_toggle", "u_config_sync.counter_ack_toggle", "u_config_sync.ring_reset_flag", "u_config_sync.ring_reset_ack",
        "u_config_sync.cfg_ack_toggle", "u_config_sync.counter_request_toggle", "u_config_sync.core_reset_flag", "u_config_sync.core_reset_ack"]
reason = "handshake toggles and reset flags of the register crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.cfg_word_hold"]
reason = "the configuration word is held while its request toggle is pending, and the core side loads it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.counter_hold"]
to = ["u_config_sync.counter_snapshot"]
reason = "the counter snapshot is held while its request toggle is pending, and the ring side loads it only on the synchronized toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
