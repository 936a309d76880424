# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# mode
# every register takes its scan input while the tester shifts
set_case_analysis 1 [get_ports scan_en]
# the tester holds core_rst_n inactive during shift
set_case_analysis 1 [get_ports core_rst_n]
# the tester holds hresetn inactive during shift
set_case_analysis 1 [get_ports hresetn]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so their delays carry twice the logic derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# matrix stream
set matrix_in [get_ports {mat_tdata* mat_tvalid mat_tlast mat_tuser}]
set_input_delay {*}$core_outside -max 650 $matrix_in
set_input_delay {*}$core_outside -min 0 $matrix_in
set_output_delay {*}$core_outside -max 650 [get_ports mat_tready]
set_output_delay {*}$core_outside -min 0 [get_ports mat_tready]

# solution stream
set solution_out [get_ports {sol_tdata* sol_tvalid sol_tlast}]
set_output_delay {*}$core_outside -max 500 $solution_out
set_output_delay {*}$core_outside -min 0 $solution_out
set_input_delay {*}$core_outside -max 500 [get_ports sol_tready]
set_input_delay {*}$core_outside -min 0 [get_ports sol_tready]

# ahb-lite
set ahb_in [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1100 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# scan
# the chains start and end on core_clk registers
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# clock-domain crossings
# the tester drives both clocks in phase and scan_en holds every functional crossing at its scan mux,
# so the only paths between the clocks are chain links through lock-up latches, timed as they are
