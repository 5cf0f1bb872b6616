include = "signoff/hpr_slice.limits.toml"
design = "designs/hpr_slice.json"

# the round to judge, as its build folder: -D database=build/hpr_slice_eco2
[vars]
database = "build/hpr_slice_eco1"

# the logic is frozen, so the synthesized netlist stays the frozen one
[files]
synth = "build/hpr_slice/synth.v"
def = "$database/final.def"
gds = "$database/final.gds"

[frozen]
start = "build/hpr_slice/final.def"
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
sdc = ["eco/hpr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpr_slice.shift.sdc"]

# the slice's own port budgets, as at 1.44 GHz: each link input leaves the top's port buffer
# and an M7 crossing 110 ps (the ready inputs 90 ps) and each link output 120 ps, and the top
# puts at least 5% of the period ahead of every port and buffer link input at FF, and 3%
# ahead of every link from its registers, as the slice's constraints count it
[[timing.port]]
name = ["port_*"]
modes = ["func"]
input_pct = [5, 53.4]
output_pct = [0, 57.9]

[[timing.port]]
name = ["buf_*"]
modes = ["func"]
input_pct = [5, 63.4]
output_pct = [0, 67.9]

[[timing.port]]
name = ["lookup_*", "learn_*", "table_*", "mgmt_rd_*", "mgmt_drain_*"]
modes = ["func"]
input_pct = [3, 40]
output_pct = [0, 60]

# in shift mode the port and buffer links keep the top's least delay ahead of them (35 ps)
[[timing.port]]
name = ["port_*", "buf_*"]
modes = ["shift"]
input_pct = [0.35, 40]
output_pct = [0, 40]

# the links from the top's registers keep the least delay that the top puts ahead of
# them (20.8 ps, 3% of the functional period at freeze) in shift mode too
[[timing.port]]
name = ["lookup_*", "learn_*", "table_*", "mgmt_rd_*", "mgmt_drain_*"]
modes = ["shift"]
input_pct = [0.208, 40]
output_pct = [0, 40]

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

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
scheme = "static"
from = ["mgmt_block_id", "mgmt_slice_id", "mgmt_host_valid", "mgmt_host_mac", "mgmt_host_ipv4", "mgmt_host_ipv6"]
reason = "block and slice numbers come from the top and change only while core_rst_n is low; after a write to a host register the top answers every lookup of the slice as a miss with both ways reserved until it has invalidated the slice's contexts, so a header compared while the host addresses change is sent raw and learns nothing"

# the bench's workload runs core_clk at the ECO's period
[power]
workload = "test=workload,seed=1 +period_ns=0.6667"
