include = "signoff/hpr_top.limits.toml"
design = "designs/hpr_top.json"

[files]
synth = "build/hpr_top/synth.v"
def = "build/hpr_top/final.def"
gds = "build/hpr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpr_top.shift.sdc"]

# scan ports keep the tester's 40% in shift mode, and 20% in functional mode, where the chains are
# idle; in shift mode every other port keeps 40% too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# the kit's own model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "hpr_slice"
lef = "build/hpr_slice/hpr_slice.lef"
gds = "build/hpr_slice/final.gds"
lib = { slow = "build/hpr_slice/hpr_slice_slow.lib", typical = "build/hpr_slice/hpr_slice_typical.lib", fast = "build/hpr_slice/hpr_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 of htrans only tells SEQ from NONSEQ and BUSY from IDLE, which the slave answers alike"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# each slice releases the raw reset through its own synchronizer, which the slice's run checks
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n"]
reason = "each slice releases the reset through its own two-stage reset synchronizer, checked in the slice's own run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "static"
from = ["block_id"]
reason = "strap that changes only while core_rst_n is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_crossing.request", "u_registers.u_crossing.acknowledge", "u_registers.u_crossing.ready"]
reason = "request and acknowledge of the AHB handshake, and the core half's ready after its reset, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.crossing_write", "u_ahb.crossing_address", "u_ahb.crossing_write_data", "u_registers.u_crossing.response_error", "u_registers.u_crossing.response_read_data"]
reason = "held from before the request or acknowledge rises until the far side has seen it, and taken only on the synchronized handshake"
