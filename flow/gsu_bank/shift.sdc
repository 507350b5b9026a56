# gsu_bank scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view used at every corner, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The top's views of this partition are written with GSU_VIEWS set, without the clock driver,
# because a timing model counts the driver into every arc.
if {![info exists ::env(GSU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# scan ports
set_input_delay {*}$outside -max 1000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset, command and store data, with their functional budgets
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set command [get_ports {cmd_valid cmd_write cmd_line[*] cmd_lanes[*] cmd_offset[*]}]
set_input_delay {*}$outside -max 600 $command
set_input_delay {*}$outside -min 20 $command
set_input_delay {*}$outside -max 650 [get_ports {cmd_wdata[*]}]
set_input_delay {*}$outside -min 20 [get_ports {cmd_wdata[*]}]

# response
set response [get_ports {rsp_valid rsp_lanes[*] rsp_data[*]}]
set_output_delay {*}$outside -max 600 $response
set_output_delay {*}$outside -min 0 $response
