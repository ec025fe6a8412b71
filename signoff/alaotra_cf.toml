# Alaotra-CF sign-off configuration

include = "signoff/alaotra_cf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alaotra_cf.v"
def = "build/layout/5_final.def"
gds = "build/layout/alaotra_cf.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM banks, simulated by the project's model because the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location after global placement"
