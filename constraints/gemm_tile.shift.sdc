create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/grade.tcl

# tile pins
# Both sides of a tile pin are registers and the top takes 60% of the period, so the tile sees 0.6 x period of external delay at each pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set pin_budget [expr {0.6 * 10000}]

# broadcast, activation writes, configuration and reset
set north_inputs [get_ports {rst_core bc_* aw_* cfg_*}]
set_input_delay {*}$outside -max $pin_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# drain
set drain_inputs [get_ports {drain_req drain_set drain_col*}]
set_input_delay {*}$outside -max $pin_budget $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs
set drain_outputs [get_ports {drain_data* bank_ready}]
set_output_delay {*}$outside -max $pin_budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# scan
# scan_en is timed like the other pins, so its tree meets setup and hold at every SE pin.
set_input_delay {*}$outside -max $pin_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $pin_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# The lock-up latch moves scan_out at the falling edge and the next tile captures at the rising edge,
# so the hop has half a period. The top takes 60% of it, and the tile's share ends 0.6 x 5000 ps
# before the rising edge.
set lockup_budget [expr {0.6 * 10000 / 2}]
set_output_delay {*}$outside -max $lockup_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
