# gsu_bank functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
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

# scan held off
# Functional mode keeps scan_en low, which also leaves the clock gates' test enables inactive.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The top's views of this partition are written with GSU_VIEWS set, without the clock driver,
# because a timing model counts the driver into every arc.
if {![info exists ::env(GSU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# reset, from the top's partition reset register, which drives nothing else
# The top's side is about 270 ps. Inside, rst_n gates the 16 lane selects of the read scatter,
# each of which spans the partition's width, and run 17 missed setup there by 25 ps with 400 here.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# command interface, from the issue register across the spine
set command [get_ports {cmd_valid cmd_write cmd_line[*] cmd_lanes[*] cmd_offset[*]}]
set_input_delay {*}$outside -max 600 $command
set_input_delay {*}$outside -min 20 $command

# store data, from the store buffer at the west end of the spine
set_input_delay {*}$outside -max 650 [get_ports {cmd_wdata[*]}]
set_input_delay {*}$outside -min 20 [get_ports {cmd_wdata[*]}]

# response interface, to the merge and result register at the east end
set response [get_ports {rsp_valid rsp_lanes[*] rsp_data[*]}]
set_output_delay {*}$outside -max 600 $response
set_output_delay {*}$outside -min 0 $response

# scan chain ends
# With scan_en low the chain ends are ordinary register paths, so they take the command and
# response budgets here. Shift mode gives them their own.
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
