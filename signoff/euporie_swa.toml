# Euporie-SWA sign-off configuration
include = "signoff/euporie_swa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/euporie_swa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euporie_swa.sdc"]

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
