# Euporie-SWA one-lane derivative sign-off configuration
include = "signoff/euporie_swa_l1.limits.toml"
design = "design_l1.json"
patience = 3

[files]
synth = "build/l1/flow/synth/synth.v"
def = "build/l1/flow/final.def"
gds = "build/l1/flow/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/euporie_swa_l1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euporie_swa_l1.sdc"]

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["in_coord[16]", "in_coord[17]", "in_coord[18]", "in_coord[19]", "in_coord[20]", "in_coord[21]", "in_coord[22]", "in_coord[23]", "in_coord[24]", "in_coord[25]", "in_coord[26]", "in_coord[27]", "in_coord[28]", "in_coord[29]", "in_coord[30]", "in_coord[31]"]
reason = "bits 31 to 16 of the coordinate are carried on the stream but unused by the specification"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset input meets a two-stage synchronizer in its own domain, and rst_n a second one in ctl_clk that blocks acknowledges during a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.fe_req_q", "u_csr.core_ack_q", "u_csr.rst_q", "u_csr.u_core_reset_ctl_sync.stage2_q"]
reason = "the four-phase request and acknowledge between the control front end and the core registers, and the hand-over of the core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_we_q", "u_csr.req_addr_q", "u_csr.req_wdata_q", "u_csr.core_rdata_q"]
reason = "the access and its read data are held stable while the synchronized request or acknowledge that takes them is high"
