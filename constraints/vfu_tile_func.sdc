# functional period in ps; the 1.2 GHz grade sets VFU_CLOCK_PERIOD_PS
set core_period 943
if {[info exists ::env(VFU_CLOCK_PERIOD_PS)]} {
  set core_period $::env(VFU_CLOCK_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine stage beside the west pins
set spine_inputs [get_ports {rst_n op_valid op_data[*] coef_data[*] smp_valid smp_entry[*] smp_data[*]}]
set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# result register to the collector
# the collector's OR and up to 280 um of wire to mid-height lie outside, so the tile keeps about half the period
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan
# scan_en reaches every tile through the top's own buffer tree from its west pin
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 150 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
