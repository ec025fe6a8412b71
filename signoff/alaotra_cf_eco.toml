# Alaotra-CF release 1.1 sign-off configuration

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
model = ["tb/fakeram_256x64.v"]

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location after global placement"

# Functional ECO on the release 1.0 routed database, all layers, since the base has no spare cells
[frozen]
start = "build/layout/4_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 restarts the error count at each sync as an ECO on the routed database of release 1.0 (commit 6053403), which make rebuilds unchanged; the ECO adds the patched next-state cones of the 17 error-count registers with a tap buffer on each register and port that feeds them, sweeps the cones that they replace and reroutes the touched nets on every layer; every other cell keeps its place and size, and no register or clock cell changes"
except = [
  "rebuffer11425",  # release repair buffer inside the old next-state logic
  "rebuffer12337",  # release repair buffer inside the old next-state logic
  "rebuffer12338",  # release repair buffer inside the old next-state logic
  "rebuffer4410",  # release repair buffer inside the old next-state logic
  "rebuffer8247",  # release repair buffer inside the old next-state logic
  "u_decoder.u_error_count._053_",  # old next-state gate of the error count
  "u_decoder.u_error_count._054_",  # old next-state gate of the error count
  "u_decoder.u_error_count._055_",  # old next-state gate of the error count
  "u_decoder.u_error_count._056_",  # old next-state gate of the error count
  "u_decoder.u_error_count._057_",  # old next-state gate of the error count
  "u_decoder.u_error_count._058_",  # old next-state gate of the error count
  "u_decoder.u_error_count._059_",  # old next-state gate of the error count
  "u_decoder.u_error_count._060_",  # old next-state gate of the error count
  "u_decoder.u_error_count._061_",  # old next-state gate of the error count
  "u_decoder.u_error_count._062_",  # old next-state gate of the error count
  "u_decoder.u_error_count._063_",  # old next-state gate of the error count
  "u_decoder.u_error_count._064_",  # old next-state gate of the error count
  "u_decoder.u_error_count._065_",  # old next-state gate of the error count
  "u_decoder.u_error_count._067_",  # old next-state gate of the error count
  "u_decoder.u_error_count._068_",  # old next-state gate of the error count
  "u_decoder.u_error_count._069_",  # old next-state gate of the error count
  "u_decoder.u_error_count._070_",  # old next-state gate of the error count
  "u_decoder.u_error_count._071_",  # old next-state gate of the error count
  "u_decoder.u_error_count._072_",  # old next-state gate of the error count
  "u_decoder.u_error_count._073_",  # old next-state gate of the error count
  "u_decoder.u_error_count._074_",  # old next-state gate of the error count
  "u_decoder.u_error_count._075_",  # old next-state gate of the error count
  "u_decoder.u_error_count._076_",  # old next-state gate of the error count
  "u_decoder.u_error_count._077_",  # old next-state gate of the error count
  "u_decoder.u_error_count._078_",  # old next-state gate of the error count
  "u_decoder.u_error_count._079_",  # old next-state gate of the error count
  "u_decoder.u_error_count._080_",  # old next-state gate of the error count
  "u_decoder.u_error_count._081_",  # old next-state gate of the error count
  "u_decoder.u_error_count._082_",  # old next-state gate of the error count
  "u_decoder.u_error_count._083_",  # old next-state gate of the error count
  "u_decoder.u_error_count._084_",  # old next-state gate of the error count
  "u_decoder.u_error_count._085_",  # old next-state gate of the error count
  "u_decoder.u_error_count._086_",  # old next-state gate of the error count
  "u_decoder.u_error_count._087_",  # old next-state gate of the error count
  "u_decoder.u_error_count._088_",  # old next-state gate of the error count
  "u_decoder.u_error_count._089_",  # old next-state gate of the error count
  "u_decoder.u_error_count._090_",  # old next-state gate of the error count
  "u_decoder.u_error_count._091_",  # old next-state gate of the error count
  "u_decoder.u_error_count._092_",  # old next-state gate of the error count
  "u_decoder.u_error_count._093_",  # old next-state gate of the error count
  "u_decoder.u_error_count._094_",  # old next-state gate of the error count
  "u_decoder.u_error_count._095_",  # old next-state gate of the error count
  "u_decoder.u_error_count._096_",  # old next-state gate of the error count
  "u_decoder.u_error_count._097_",  # old next-state gate of the error count
  "u_decoder.u_error_count._098_",  # old next-state gate of the error count
  "u_decoder.u_error_count._099_",  # old next-state gate of the error count
  "u_decoder.u_error_count._100_",  # old next-state gate of the error count
  "u_decoder.u_error_count._101_",  # old next-state gate of the error count
  "u_decoder.u_error_count._102_",  # old next-state gate of the error count
]

# ECO bounds from the cones, as flow/eco_cone.py gives them before the stage runs: the patched cone of the 17
# error-count registers has 86 gates fed by 42 register outputs, and the release's cone of the same registers 65.
# Added: every new gate and tap, and a tenth more for repair buffers. Removed: the old cone and a tenth more for
# the release's repair buffers on it. Rerouted: the nets that the stage rewires by construction (86 inside the
# new cone, 42 behind the taps, the 42 tapped and at most the old cone's 65 that lose a load, 235 in all) and
# half as many again for neighbours that the router moves. No cell is resized or moved.
[[goal]]
figure = "cells_added"
max = 141

[[goal]]
figure = "cells_removed"
max = 72

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 352
