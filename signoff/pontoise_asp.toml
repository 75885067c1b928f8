include = "signoff/pontoise_asp.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/pontoise_asp"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Staging, landing and table memories with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode low"

[power]
mode = "func"
workload = "test=workload"

# Bump sites of the shader engine's grid over the block, 50 um apart for
# each rail: VDD on x = 25 + 50i, y = 25 + 50j and VSS offset by 25 um in
# both. Each site lies on an M9 strap of its rail (flow/pdn.tcl checks it).
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0],
    ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0],
    ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0],
    ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0],
]
sources.VSS = [
    ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0],
    ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0],
    ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0],
    ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0], ["M9", 200.0, 200.0], ["M9", 250.0, 200.0],
]

# Root clock gates shut while idle, every copy of a unit gate gives the edges
# of its unit gate, and staging lane picks. The watches bind into the gate
# cell and the bank macro and find their instances by name, so they stand in
# a bench of their own.
[[extra_bench]]
top = "pontoise_asp_tb"
files = ["tb/asp_tb_l2_memory.sv", "tb/pontoise_asp_tb.sv", "tb/asp_tb_idle_gates.sv", "tb/asp_tb_lane_picks.sv"]
plusargs = ["+test=workload +idle_gates +clone_gates +lane_picks"]

# Ports that the interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "ring addresses are 32-byte aligned and bursts are at most 16 beats (Interface specification, AXI4 manager)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_bid", "axi_rid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "PADDR bits 1:0 are ignored, one ID is used in each direction so BID and RID are not checked, and only bit 1 of a response marks an error (Interface specification, AXI4 manager and APB)"

# Clock-domain crossings
# APB requests reach the core register file through a four-phase handshake.
# The request and the acknowledge each pass a two-flop synchronizer, and the
# request fields and the response are held while the other side samples them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_prst_sync.stage1", "u_prst_core_sync.stage1"]
modes = ["func"]
reason = "APB reset, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
to = ["u_apb.u_regs.u_req_sync.stage1"]
gated_by = ["u_reset_ctrl.core_rst_q"]
reason = "APB request level into the core, cleared by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.ack", "u_apb.u_regs.irq_level", "u_reset_ctrl.core_rst_q"]
reason = "acknowledge, interrupt level and core reset state into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_strb", "u_apb.req_wdata", "u_apb.req_write"]
reason = "request fields held from the rise of the request until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.resp_rdata", "u_apb.u_regs.resp_error"]
reason = "response held with the acknowledge until the next request"

# Shift mode bypasses the reset synchronizers (scan_mode), so the raw resets
# and the reset-gated request path reach the registers directly. Scan shifts
# with both resets held inactive and makes no APB transfer.
[[crossing]]
scheme = "other"
from = ["rst_n", "prst_n", "u_apb.req_addr", "u_apb.req_strb", "u_apb.req_wdata", "u_apb.req_write"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers; shift holds the resets inactive and makes no APB transfer"
