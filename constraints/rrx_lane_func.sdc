# CLOCK
create_clock -name clk_core -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_mode is held low in func, as at the chip, where it sets the reset bypasses and
# clock muxes. The lane's own logic does not read it.
set_case_analysis 0 [get_ports scan_mode]

# ELECTRICAL
set_max_fanout 8 [current_design]
set data_inputs [get_ports {rst_n scan_en scan_in[*] smp_valid smp_i[*] smp_q[*] freeze_req pol_flip
    ctx_slot[*] ctx_save ctx_restore ctx_new ctx_rvalid ctx_rword[*] ctx_rdata[*]}]
set data_outputs [get_ports {scan_out[*] frozen ctx_req ctx_we ctx_word[*] ctx_wdata[*] ctx_done
    bit_valid bit_data bit_end}]
set_load 0.02 $data_outputs

# The timing views are written without a driver on the clock port, because
# write_timing_model would add its delay to every arc of the view, and their script gives
# the data inputs the slew at which each view is characterised.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# PORT BUDGETS
# Every lane port meets a chip register at the lane's port corner. The chip side keeps
# 3.0 ns of the 8.26 ns left after uncertainty (clock-to-output or setup, a short wire
# and its skew to the lane's mean register arrival), and the lane keeps 5.26 ns to
# spread a port across its 785 um width. Minimum delays are the fast corner's
# clock-to-output of the driving register, and zero hold at the receiving one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set context_inputs [get_ports {ctx_slot[*] ctx_save ctx_restore ctx_new ctx_rvalid ctx_rword[*] ctx_rdata[*]}]
set_input_delay {*}$outside -max 3.0 $context_inputs
set_input_delay {*}$outside -min 0.15 $context_inputs
set context_outputs [get_ports {ctx_req ctx_we ctx_word[*] ctx_wdata[*] ctx_done}]
set_output_delay {*}$outside -max 3.0 $context_outputs
set_output_delay {*}$outside -min 0.0 $context_outputs

set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max 3.0 $sample_inputs
set_input_delay {*}$outside -min 0.15 $sample_inputs

set swap_inputs [get_ports {rst_n freeze_req}]
set_input_delay {*}$outside -max 3.0 $swap_inputs
set_input_delay {*}$outside -min 0.15 $swap_inputs
set_output_delay {*}$outside -max 3.0 [get_ports frozen]
set_output_delay {*}$outside -min 0.0 [get_ports frozen]

set bit_outputs [get_ports {bit_valid bit_data bit_end}]
set_output_delay {*}$outside -max 3.0 $bit_outputs
set_output_delay {*}$outside -min 0.0 $bit_outputs
set_input_delay {*}$outside -max 3.0 [get_ports pol_flip]
set_input_delay {*}$outside -min 0.15 [get_ports pol_flip]

# scan_en is left free here, so that the flow repairs hold on the shift paths.
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $test_inputs
set_input_delay {*}$outside -min 0.15 $test_inputs
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
