# core_clk
if {![info exists core_period]} {
    set core_period 694.4
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# clock-path slew
# half of the cells' 320 ps limit on data pins. the trees' worst pin at SS
# was a macro leaf's input at 150 ps (run 41); make signoff measures every
# pin of the trees at each corner and mode against this limit.
set_max_transition -clock_path 160 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# functional mode
# the scan enable and the scan mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# a link output that crosses the other row's slice at the top drives about
# 205 um of M7 and the top's port buffer: 52.5 fF at the slice pin in the flat
# timing of runs 18 and 20, so its driver is sized for 56 fF
set link_load 56
set link_out [get_ports {port_rx_ready port_tx_* buf_rx_ready buf_tx_* scan_out*} -filter "direction == output"]
set_load $link_load $link_out
# at the far end of a crossing, a BUFx5 driver left 568 ps of slew and 189 ps
# of wire delay (top of commit b3293c0), so link outputs keep a sharp edge.
# the flow aims at a tighter edge than the limit (link_slew), since at 60 ps
# the largest buffer still left 78 ps at some pins, whose buffer stands behind
# the free ring along the edge, and at 90 ps alone the drivers came out too
# weak for the crossings (top of commit 37812f1).
if {![info exists link_slew]} {
    set link_slew 90
}
set_max_transition $link_slew $link_out

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# port and buffer links
# one slice serves four places, so each link takes the worst of them. at the top
# pin a port link has 40% of the period outside and a buffer link 50%. behind
# that pin stand the top's port buffer and, for the port links of slices 2 and 3
# and the buffer links of slices 0 and 1, an M7 wire across the other row's slice
# (slice height, channel and strip, about 200 um: 2.4 kohm and 40 fF with its
# neighbours). on the routed top the port buffer and wire took up to 97 ps in
# and 81 ps out in the flow's timing (run 41), and sign-off's extraction, which
# lumps each straight M7 run into one resistor, read such a wire about 27 ps
# slower (76 ps for 49 on port_tx_ready). a link input therefore leaves the
# top 110 ps and a link output 120 ps. the two ready inputs fan out to every
# output register's enable and leave the top 90 ps (at 120 ps the slice
# missed by 2.9 ps at sign-off in run 44, and at 110 ps by 1.0 ps in the
# flow in run 45).
set crossing_in 110
set crossing_out 120
set crossing_ready 90

# the least delay that the top puts ahead of a link input at FF: its port
# buffer and wire, at least 80 ps over a crossing, and on a link to its own
# row the hold buffers that the top adds, since the slice's view asks for them.
# without this credit the slice padded its link inputs with hold buffers that
# cost 144 ps of the setup budget at SS (runs 18 and 20).
set link_min [expr {0.05 * $core_period}]
set port_in [get_ports {port_rx_* port_tx_*} -filter "direction == input"]
set port_out [get_ports {port_rx_* port_tx_*} -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.40 * $core_period + $crossing_in}] $port_in
set_input_delay {*}$core -max [expr {0.40 * $core_period + $crossing_ready}] [get_ports port_tx_ready]
set_input_delay {*}$core -min $link_min $port_in
set_output_delay {*}$core -max [expr {0.40 * $core_period + $crossing_out}] $port_out
set_output_delay {*}$core -min 0 $port_out

set buffer_in [get_ports {buf_rx_* buf_tx_*} -filter "direction == input"]
set buffer_out [get_ports {buf_rx_* buf_tx_*} -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.50 * $core_period + $crossing_in}] $buffer_in
set_input_delay {*}$core -max [expr {0.50 * $core_period + $crossing_ready}] [get_ports buf_tx_ready]
set_input_delay {*}$core -min $link_min $buffer_in
set_output_delay {*}$core -max [expr {0.50 * $core_period + $crossing_out}] $buffer_out
set_output_delay {*}$core -min 0 $buffer_out

# links to the top
# each of these is register to register across the boundary. the launching side
# keeps 40% of the period for its clock to output and the wire to the pin, and
# the capturing side 60% for the channel, buffer trees and an SRAM setup (55 ps
# with the derate). either share is about twice what the floorplan needs.
set top_in [get_ports {lookup_* learn_* table_* mgmt_rd_* mgmt_drain_*} -filter "direction == input"]
set top_out [get_ports {lookup_* learn_* table_* mgmt_rd_* mgmt_drain_*} -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $top_in
# the top drives each of these inputs from a register through its own
# buffers: on the top of run 60, with sign-off's parasitics at FF, every
# such input of the four slices kept at least 31.4 ps of hold at the top
# (table_wr_data into slice 0; lookup 34.0, management 51.2, learn 77.9 ps).
# the slice counts 3% of the period (20.8 ps) of that as the least input
# delay. with none, the slice padded a table input with four hold buffers
# and the setup that its view asks of the top rose by 40 ps
set top_min [expr {0.03 * $core_period}]
set_input_delay {*}$core -min $top_min $top_in
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $top_out
set_output_delay {*}$core -min 0 $top_out

# static inputs
# block and slice numbers change only while core_rst_n is low. a write to a
# host register changes the slice's host addresses while traffic runs, and
# the top then answers every lookup of the slice as a miss with both ways
# reserved until it has invalidated the slice's contexts, so a header that
# the slice compares while they change is sent raw and learns nothing. so
# none of them has a hold requirement. the top drives them from registers,
# so they are bounded to the capturing side's 60% of the period.
set static_in [get_ports {mgmt_block_id* mgmt_slice_id* mgmt_host_*}]
set_max_delay -ignore_clock_latency [expr {0.60 * $core_period}] -from $static_in
set_false_path -hold -from $static_in

# reset
# core_rst_n is asynchronous and enters through the reset synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan
# the chains come from the top's south edge like the port links, with their budget
set_input_delay {*}$core -max [expr {0.40 * $core_period + $crossing_in}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.40 * $core_period + $crossing_out}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
