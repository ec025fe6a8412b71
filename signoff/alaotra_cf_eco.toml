# Alaotra-CF release 1.4 sign-off configuration

include = "signoff/alaotra_cf.limits.toml"
name = "alaotra_cf-eco"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/synth/alaotra_cf.v"
def = "build/eco/layout/5_final.def"
gds = "build/eco/layout/alaotra_cf.gds"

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
model = ["build/eco/source/tb/fakeram_256x64.v"]

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location after global placement"

# Metal-only ECO on the release 1.3 final database
[frozen]
start = "build/layout/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.4 adds the duplicates flag to the status packet as a metal-only ECO on the final layout of release 1.3 (commit faba02a), which make rebuilds unchanged; the new logic is bound to spare cells that the release already holds, their inputs move from the tie nets to the function, and only the nets whose pins move are routed again, so every cell, the fill and the clock tree stay as released"

# ECO bounds, from the patch: no cell may be added, removed, resized or moved, and the nets routed again are those
# whose pins the edits move. For this patch they are 29: the 9 new nets of the mapped cone, 6 release nets that gain
# a load (decide_valid & ~duplicate, decide_valid, the decoder's reset, sync_go and its complement, and the QN of
# status_data[3]), the 3 scan nets on the QN of the flops used, 10 tie nets that lose a pin and the old next-state
# net of status_data[3].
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

[[goal]]
figure = "nets_rerouted"
max = 29
