# tree
# the platform takes clock wires at 51 ohm a um; the trunk's M5 has 19. the
# slices' clock pins are sinks whose models give their own tree's delay, so
# the top's registers are balanced to the slices' registers.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L

# the registers at the ports stand within 30 ps of the mean arrival
set clock_skew 30

# key table SRAMs on the register tree
set macro_clock_pins {clk}

set hold_margin 0
