# hpr_slice, the port slice partition (placed four times)
kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the planned 65,000

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6944             # 1.44 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.0208]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"        # slice outline fixed at RTL freeze: 172.8 x 181.44 um, 58% by the specification's basis
min = 31300
max = 31360
