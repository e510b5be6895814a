include = "signoff/cft.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cft/synth/cft.v"
def = "build/cft/final/cft.def"
gds = "build/cft/final/cft.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cft_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, synchronized by u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode routes the pin straight to the flops so that the tester controls the reset"
