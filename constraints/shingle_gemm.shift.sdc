create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# clock crossings
# clk_reg and clk_core are asynchronous, and every crossing ends in a synchroniser or a word held behind one, so the path keeps a bound of one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# a core-to-register crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the register-to-core crossing is bounded like the other direction
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# a register-to-core crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
# rst_core_n is asynchronous and enters a two-flop synchroniser, so only its route length is bounded
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
# the asynchronous rst_core_n has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and enters a two-flop synchroniser, so only its route length is bounded
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_reg_n]
# the asynchronous rst_reg_n has no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

# weight and activation streams
set stream_inputs [get_ports {wt_valid wt_data* act_valid act_data*}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {wt_ready act_ready}]
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# result stream
set_input_delay {*}$core_outside -max 440 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max 440 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 5000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan
# scan_en reaches the flops and clock gates of both clocks, so it has a budget against each.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
# scan_en counts from clk_core at the clk_core registers and from clk_reg at the clk_reg ones, and
# the crossing bound of one core period does not apply to a port of the test controller. A path's
# start point is never one of its -through points, so the exceptions name the pins that the port's
# net drives.
set scan_en_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set_false_path -from [get_clocks clk_core] -through $scan_en_loads -to [get_clocks clk_reg]
# see above, for the clk_reg budget at the clk_core registers
set_false_path -from [get_clocks clk_reg] -through $scan_en_loads -to [get_clocks clk_core]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 5000 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set core_returns [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 5000 $core_returns
set_output_delay {*}$core_outside -min 0 $core_returns
set_input_delay {*}$reg_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]
