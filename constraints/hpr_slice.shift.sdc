# core_clk
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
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

# shift mode
# the scan enable selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the scan mode takes the resets straight from the reset pin
set_case_analysis 1 [get_ports scan_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 56 [get_ports {port_rx_ready port_tx_* buf_rx_ready buf_tx_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# links
# the tester holds the functional ports, which get the budget of the scan ports
set static_in [get_ports {mgmt_block_id* mgmt_slice_id* mgmt_host_*}]
set link_in [get_ports {port_* buf_* lookup_* learn_* table_* mgmt_*} -filter "direction == input"]
set link_in [delete_from_list $link_in $static_in]
set link_out [get_ports {port_* buf_* lookup_* learn_* table_* mgmt_*} -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] $link_in
set_input_delay {*}$core -min 0 $link_in
# the top's port buffers and wires stay ahead of the port and buffer links in
# this mode too, so these inputs keep the credit of functional mode
set link_min 34.7
set_input_delay {*}$core -min $link_min [get_ports {port_* buf_*} -filter "direction == input"]
# and the links from the top's registers keep theirs (20.8 ps)
set top_min 20.8
set_input_delay {*}$core -min $top_min [get_ports {lookup_* learn_* table_* mgmt_rd_* mgmt_drain_*} -filter "direction == input"]
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] $link_out
set_output_delay {*}$core -min 0 $link_out

# static inputs
# block and slice numbers and host addresses stay still through a test, so
# they are bounded to one period with no hold requirement
set_max_delay -ignore_clock_latency $shift_period -from $static_in
set_false_path -hold -from $static_in

# reset
# core_rst_n is asynchronous and reaches the registers straight from the pin here
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
