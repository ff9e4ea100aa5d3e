include = "signoff/kalix_mfe.limits.toml"
design = "design.json"

[files]
synth = "build/kalix_mfe/synth/synth.v"
def = "build/kalix_mfe/final/final.def"
gds = "build/kalix_mfe/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kalix_mfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalix_mfe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched after global placement"

# POWER
[power]
workload = "test=workload"
