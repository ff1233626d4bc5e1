include = ["signoff/jambolan_tlb_1ghz.limits.toml", "$feed"]
patience = 2
design = "eco/design_metal.json"

[vars]
flow = "build/flow"
feed = "signoff/power_sources_1ghz.toml"

[files]
synth = "$flow/synth/metal/synth.v"
def = "$flow/results/asap7/jambolan_tlb/metal/6_final.def"
gds = "$flow/results/asap7/jambolan_tlb/metal/6_final.gds"

# release 1.3's routed database, of which only the wiring changes
[frozen]
start = "$flow/results/asap7/jambolan_tlb/spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 17 new nets and 15 start nets that the 17 spares join or leave
# (flow/metal.tcl), and as many again for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 64

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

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

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]"]
reason = "requests are whole 32-byte entries, so the low five address bits are always 0"

[[allow]]
what = "unread_input"
names = [
    "if_req_va[0]", "if_req_va[1]", "if_req_va[2]", "if_req_va[3]", "if_req_va[4]", "if_req_va[5]",
    "if_req_va[6]", "if_req_va[7]", "if_req_va[8]", "if_req_va[9]", "if_req_va[10]",
    "if_req_va[11]", "op_req_va[0]", "op_req_va[1]", "op_req_va[2]", "op_req_va[3]",
    "op_req_va[4]", "op_req_va[5]", "op_req_va[6]", "op_req_va[7]", "op_req_va[8]", "op_req_va[9]",
    "op_req_va[10]", "op_req_va[11]"]
reason = "translation works on 4 KB pages, so the page offset of a lookup is not used"

[[allow]]
what = "unread_input"
names = [
    "l2_rsp_data[120]", "l2_rsp_data[121]", "l2_rsp_data[122]", "l2_rsp_data[123]",
    "l2_rsp_data[124]", "l2_rsp_data[125]", "l2_rsp_data[126]", "l2_rsp_data[153]",
    "l2_rsp_data[154]", "l2_rsp_data[155]", "l2_rsp_data[156]", "l2_rsp_data[157]",
    "l2_rsp_data[158]", "l2_rsp_data[184]", "l2_rsp_data[185]", "l2_rsp_data[186]",
    "l2_rsp_data[187]", "l2_rsp_data[188]", "l2_rsp_data[189]", "l2_rsp_data[190]",
    "l2_rsp_data[216]", "l2_rsp_data[217]", "l2_rsp_data[218]", "l2_rsp_data[219]",
    "l2_rsp_data[220]", "l2_rsp_data[221]", "l2_rsp_data[222]", "l2_rsp_data[248]",
    "l2_rsp_data[249]", "l2_rsp_data[250]", "l2_rsp_data[251]", "l2_rsp_data[252]",
    "l2_rsp_data[253]", "l2_rsp_data[254]"]
reason = "bits that neither an inverted-table entry nor any anchor word of a beat defines"

[[rebuilt]]
committed = "views/release_1.4/jambolan_tlb.lef"
built = "build/views_metal/jambolan_tlb.lef"

[[rebuilt]]
committed = "views/release_1.4/jambolan_tlb_ss.lib"
built = "build/views_metal/jambolan_tlb_ss.lib"

[[rebuilt]]
committed = "views/release_1.4/jambolan_tlb_ff.lib"
built = "build/views_metal/jambolan_tlb_ff.lib"
