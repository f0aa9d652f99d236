# Scan shift mode: 100 MHz at the slow corner (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
# The kit's 60 ps clock-pin limit is held at every corner, because the SRAM clock-to-output
# delays rest on typical-only views.
set_max_transition -clock_path 60 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so their own delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
