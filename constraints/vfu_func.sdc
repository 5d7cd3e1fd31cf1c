# functional period in ps; the 1.2 GHz grade sets VFU_CLOCK_PERIOD_PS
set core_period 943
if {[info exists ::env(VFU_CLOCK_PERIOD_PS)]} {
  set core_period $::env(VFU_CLOCK_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# functional mode: scan_en is low; the scan inputs of the flip-flops stay timed
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# outputs on clk keep the constraints' hold of 0 beyond the reference register, or VFU_OUTPUT_HOLD_PS of the respin
# for power, for an soc that clocks its capture registers at the views' insertion (the plan's output hold budget)
set output_hold 0
if {[info exists ::env(VFU_OUTPUT_HOLD_PS)]} {
  set output_hold $::env(VFU_OUTPUT_HOLD_PS)
}

# op port
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -max 380 $op_inputs
set_input_delay {*}$core_outside -min 0 $op_inputs
set_output_delay {*}$core_outside -max 380 [get_ports op_ready]
set_output_delay {*}$core_outside -min [expr {-$output_hold}] [get_ports op_ready]

# sample port
set sample_inputs [get_ports {smp_valid smp_tag[*] smp_data[*]}]
set_input_delay {*}$core_outside -max 470 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 470 [get_ports smp_ready]
set_output_delay {*}$core_outside -min [expr {-$output_hold}] [get_ports smp_ready]

# result port
set result_outputs [get_ports {res_valid res_tag[*] res_data[*]}]
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min [expr {-$output_hold}] $result_outputs
set_input_delay {*}$core_outside -max 425 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# scan: chain 7 holds the ring flip-flops, the others the core's
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 150 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 150 $core_scan_outputs
set_output_delay {*}$core_outside -min [expr {-$output_hold}] $core_scan_outputs
set_input_delay {*}$ring_outside -max 150 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 150 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronisers; the input delay of 0 only starts the path
set core_reset_sync [get_pins {u_reset_control.u_core_reset_sync.first_stage*/D}]
set_input_delay 0 -clock clk [get_ports rst_n]
# asynchronous reset: its wire to the synchroniser is bounded by the functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# asynchronous reset: no phase relation to clk, so no hold check
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set ring_reset_sync [get_pins {u_reset_control.u_ring_reset_sync.first_stage*/D}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# asynchronous reset: its wire to the synchroniser is bounded by the functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# asynchronous reset: no phase relation to ring_clk, so no hold check
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# crossings between clk and ring_clk, which are asynchronous
set core_synchronisers [get_pins {u_snapshot.u_pause_sync.first_stage*/D u_snapshot.u_request_sync.first_stage*/D}]
# ring to core synchronisers: the wire into the first stage is bounded by the functional core period, under a
# tenth of a ring cycle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronisers
# ring to core synchronisers: the clocks have no phase relation, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronisers
set ring_synchronisers [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.u_paused_sync.first_stage*/D
                                  u_ring_node.u_active_sync.first_stage*/D}]
# core to ring synchronisers: the wire into the first stage is bounded by the functional core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_synchronisers
# core to ring synchronisers: the clocks have no phase relation, so no hold check
set_false_path -hold -from [get_clocks clk] -to $ring_synchronisers

# the snapshot holding register is loaded only at the edge at which the acknowledge toggles, in a core reset too, and
# the ring copies it into its counters only once the acknowledge has passed its synchroniser, at least two ring cycles
# later. Releases up to 1.6 also reload it in a core reset, which can fall inside those two cycles (doc/release.rst)
set ring_counters [get_pins {u_ring_node.ops*/D u_ring_node.beats*/D u_ring_node.errors*/D}]
# snapshot copy: bounded by the functional core period, far inside the two ring cycles in which the holding
# register is stable
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_counters
# snapshot copy: the holding register does not change while the ring copies it, so no hold check
set_false_path -hold -from [get_clocks clk] -to $ring_counters
