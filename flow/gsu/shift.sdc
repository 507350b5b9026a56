# gsu scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue SRAM Liberty is a typical view used at every corner, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan ports, with chains 62 and 63 in hclk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 62} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 1000 [get_ports [linsert $scan_core_in 0 scan_en]]
set_input_delay {*}$core -min 0 [get_ports [linsert $scan_core_in 0 scan_en]]
set_output_delay {*}$core -max 1000 [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[62] scan_in[63]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[62] scan_in[63]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[62] scan_out[63]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[62] scan_out[63]}]

# request and store data, with their functional budgets
set west [get_ports {req_valid req_store req_tag[*] req_base[*] req_mask[*] req_index[*] st_valid st_data[*]}]
set_input_delay {*}$core -max 400 $west
set_input_delay {*}$core -min 0 $west
set_output_delay {*}$core -max 400 [get_ports {req_ready st_ready}]
set_output_delay {*}$core -min 0 [get_ports {req_ready st_ready}]

# results
set east [get_ports {res_valid res_tag[*] res_lanes[*] res_fault res_data[*]}]
set_output_delay {*}$core -max 450 $east
set_output_delay {*}$core -min 0 $east

# AHB-Lite
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# core reset
# rst_n is asserted without a clock and released through gsu_reset_sync, so it gets a bound
# instead of a budget, and a hold check against a clock would mean nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The two domains meet only at toggle handshakes, each through a gsu_sync pair, and at the data
# that a handshake holds still. The functional bound stays in place here, and the clocks are
# unrelated, so hold has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]
