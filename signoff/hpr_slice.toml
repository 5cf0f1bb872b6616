include = "signoff/hpr_slice.limits.toml"
design = "designs/hpr_slice.json"

[files]
synth = "build/hpr_slice/synth.v"
def = "build/hpr_slice/final.def"
gds = "build/hpr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpr_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# the kit's own model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the reset pin past the synchronizer so the tester controls reset; it is held inactive while the chains shift"
