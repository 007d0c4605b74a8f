# Coromandel-DPD constraints

set_units -time ps -capacitance fF

# clk_core, west pin
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fab, north pin
create_clock -name clk_fab -period $clk_fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Hold the scan enable at 0 in func, so that the functional mode times only the data path through the scan flops.
# Shift times scan_en as a signal, so that its tree to every scan and test enable is checked.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

# West edge, CFR samples and core reset
set west_inputs [get_ports {cfr_valid cfr_i[*] cfr_q[*] rst_core_n}]
set_input_delay {*}$core_edge -max 356 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

# East edge, DAC samples and blank
set dac_outputs [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$core_edge -max $east_budget $dac_outputs
set_output_delay {*}$core_edge -min 0 $dac_outputs
set_input_delay {*}$core_edge -max $east_budget [get_ports dac_blank]
set_input_delay {*}$core_edge -min 0 [get_ports dac_blank]

# North edge, capture tap
set tap_outputs [get_ports {tap_valid tap_in_i[*] tap_in_q[*] tap_out_i[*] tap_out_q[*]}]
set_output_delay {*}$core_edge -max 400 $tap_outputs
set_output_delay {*}$core_edge -min 0 $tap_outputs

# North edge, AHB-Lite slave and fabric reset
set ahb_inputs [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_edge -max 1125 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1125 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# North edge, scan chains 0 to 6 on clk_core and chain 7 on clk_fab
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 356 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 400 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fab_edge -max 1125 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max 1125 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]

# North edge, scan enable, which reaches both domains. It is given the clk_core budget against both clocks, so
# that in shift its arrival at the other clock's registers also meets the crossing bound below.
set_input_delay {*}$core_edge -max 356 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fab_edge -max 356 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_edge -min 0 -add_delay [get_ports scan_en]

# Crossings between clk_core and clk_fab
# The clocks have no phase relation and every crossing goes through a two-flop synchronizer or a held register, so setup is bounded to one clk_core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning, because any phase can occur
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it carries twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
