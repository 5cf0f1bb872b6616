# hpr_top, the shared top with four hpr_slice partitions
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 3.0          # key table SRAMs; the slices count with their own runs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6944             # 1.44 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.0208]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["port*"]               # port links, south edge
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["buf*"]                # buffer links, north edge
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ahb_*"]               # AHB-Lite on fabric_clk, west edge
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_headers_per_kcycle"    # FIGURE headers_per_kcycle: least headers out per 1000 cycles of any stream in the workload
min = 1000

[[goal]]
figure = "bench_ingress_latency_cycles"  # FIGURE ingress_latency_cycles: most cycles from port_rx to buf_tx without contention
max = 15

[[goal]]
figure = "bench_egress_latency_cycles"   # FIGURE egress_latency_cycles: most cycles from buf_rx to port_tx without contention
max = 10
