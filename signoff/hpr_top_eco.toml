include = "signoff/hpr_top.limits.toml"
design = "designs/hpr_top.json"

# the round to judge and the slice round that it holds, as build folders:
# -D database=build/hpr_top_eco2 -D slice=build/hpr_slice_eco2
[vars]
database = "build/hpr_top_eco1"
slice = "build/hpr_slice_eco1"

# the logic is frozen, so the synthesized netlist stays the frozen one
[files]
synth = "build/hpr_top/synth.v"
def = "$database/final.def"
gds = "$database/final.gds"

[frozen]
start = "build/hpr_top/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 1.5 GHz timing ECO resizes, swaps and buffers cells of the routed database signed off at 1.44 GHz"

# the ECO's own targets
[[goal]]
figure = "period_ns"
max = 0.6667

# shares of the frozen database's cells, which are the cells now less those added plus those removed
[[goal]]
figure = "eco_resized_share"
value = "cells_resized / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[goal]]
figure = "eco_added_share"
value = "cells_added / (placed_cells - cells_added + cells_removed)"
max = 0.01

[[mode]]
name = "func"
sdc = ["eco/hpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpr_top.shift.sdc"]

# scan ports keep the tester's 40% in every mode, and in shift mode so does every other port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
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

# the slice as its own ECO round left it, judged by the slice's ECO run
[[macro]]
name = "hpr_slice"
lef = "$slice/hpr_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/hpr_slice_slow.lib", typical = "$slice/hpr_slice_typical.lib", fast = "$slice/hpr_slice_fast.lib" }
report = "build/signoff/hpr_slice_eco/report.json"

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
