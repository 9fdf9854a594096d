# Parrotlet-RBM sign-off configuration, first functional ECO
include = "signoff/rbm_eco1.limits.toml"
design = "build/eco1/design/design.json"
patience = 4

# the ECO's layout folder and the released layout that it starts from
[vars]
flow = "build/eco1/flow"
start = "build/rbm/flow"

[files]
synth = "build/eco1/synth/rbm.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The ECO changes logic on the routed release 1.0 database and keeps
# everything else where it was.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "release 1.0 is signed off; the ECO adds the patched logic in free sites and reroutes only its nets, with the supply grid above M7 unchanged"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 5000

# macros with their own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/design/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/design/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/design/macros/fakeregfile_128x64.sv"]

# functional and scan shift modes, picked in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rbm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbm.sdc"]

# scan ports in func, which carry no data there and take the west budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable register field, FLOOR, has bits 9:0; the interface specification's APB register table leaves the upper write bits without a register"

[[allow]]
what = "unread_input"
names = ["seg_tuser[58]", "seg_tuser[59]", "seg_tuser[60]", "seg_tuser[61]", "seg_tuser[62]", "seg_tuser[63]"]
reason = "sideband bits 63:58 are reserved and must be zero by the interface specification's sideband table, so they are not read"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"

# raw resets into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asserted and released through a two-flop rbm_reset_sync in its own clock domain"

# resets carried between the domains of the registers unit
[[crossing]]
scheme = "synchroniser"
from = ["apb_core_rst", "u_apb_reset.second_stage", "u_apb.u_core_reset_pclk.second_stage"]
reason = "the registers unit's copy of core_rst reaches pclk, apb_rst reaches clk, and the APB side's view of core_rst returns to clk, each through its own rbm_reset_sync"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_pclk", "u_apb.acknowledge_clk"]
gated_by = ["apb_core_rst", "u_apb_reset.second_stage", "u_apb.u_apb_reset_clk.second_stage", "u_apb.u_core_reset_pclk.second_stage", "u_apb.u_core_reset_seen_clk.second_stage"]
reason = "four-phase handshake through rbm_sync; each side's synchronizer is cleared by the crossing reset of its own domain"

# command and read data held while the handshake crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_word", "u_apb.hold_write", "u_apb.hold_wdata"]
reason = "held in pclk from the request until the acknowledge returns; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_clk"]
reason = "loaded in clk before the acknowledge is raised and held until the next request; the APB side takes it only on the synchronized acknowledge"
