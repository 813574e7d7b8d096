# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period 50.000 [get_ports clk]
create_clock -name hclk -period 50.000 [get_ports hclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Mode
# =============================================================================
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, the tester drives both resets
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================
set_load            0.020                                 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X            [all_inputs]

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Chains 0 to 6 and every clk port
set clk_in  [get_ports {rst_n sample_in_i[*] sample_in_q[*] sample_in_valid result_ready
                        timer_frame_strobe timer_subframe_strobe gnss_epoch_strobe gnss_time_tag[*]
                        scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                        scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {sample_out_i[*] sample_out_q[*] sample_out_valid result_valid result_data[*]
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                        scan_out[6]}]
set_input_delay  {*}$clk_arrival  -min  0.0 $clk_in
set_input_delay  {*}$clk_arrival  -max 20.0 $clk_in
set_output_delay {*}$clk_arrival  -min  0.0 $clk_out
set_output_delay {*}$clk_arrival  -max 20.0 $clk_out

# Chain 7 and every hclk port
set hclk_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set hclk_out [get_ports {hrdata[*] hreadyout hresp irq scan_out[7]}]
set_input_delay  {*}$hclk_arrival -min  0.0 $hclk_in
set_input_delay  {*}$hclk_arrival -max 20.0 $hclk_in
set_output_delay {*}$hclk_arrival -min  0.0 $hclk_out
set_output_delay {*}$hclk_arrival -max 20.0 $hclk_out

# =============================================================================
# Crossings between clk and hclk
# =============================================================================
# Both clocks come from the tester here, so a port is timed against the
# other clock as an ordinary path. Only crossings between registers get the
# bound of one clk period, as in functional mode.
set clk_registers  [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]

# No chain changes clock, so these are functional crossings left in shift
set_max_delay 8.14 -ignore_clock_latency -from $clk_registers  -to [get_clocks hclk]
# The receiving synchronizer or handshake ignores hold between the clocks
set_false_path -hold -from $clk_registers  -to [get_clocks hclk]
# Same bound from hclk to clk
set_max_delay 8.14 -ignore_clock_latency -from $hclk_registers -to [get_clocks clk]
# The receiving synchronizer or handshake ignores hold between the clocks
set_false_path -hold -from $hclk_registers -to [get_clocks clk]

# Each reset also enters the other domain through a synchronizer, as in
# functional mode
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n]   -to [get_clocks hclk]
