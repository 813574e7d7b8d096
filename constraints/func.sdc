# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period  8.140 [get_ports clk]
create_clock -name hclk -period 20.833 [get_ports hclk]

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
# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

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

# Samples from the DFE, notch
set sample_in [get_ports {sample_in_i[*] sample_in_q[*] sample_in_valid}]
set_input_delay  {*}$clk_arrival  -min 0.0 $sample_in
set_input_delay  {*}$clk_arrival  -max 2.9 $sample_in

# Samples to the demodulator, west
set sample_out [get_ports {sample_out_i[*] sample_out_q[*] sample_out_valid}]
set_output_delay {*}$clk_arrival  -min 0.0 $sample_out
set_output_delay {*}$clk_arrival  -max 4.4 $sample_out

# Result stream, north
set result_in  [get_ports result_ready]
set result_out [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$clk_arrival  -min 0.0 $result_in
set_input_delay  {*}$clk_arrival  -max 3.7 $result_in
set_output_delay {*}$clk_arrival  -min 0.0 $result_out
set_output_delay {*}$clk_arrival  -max 3.7 $result_out

# Modem timer, north, and GNSS baseband, east
set strobes [get_ports {timer_frame_strobe timer_subframe_strobe gnss_epoch_strobe gnss_time_tag[*]}]
set_input_delay  {*}$clk_arrival  -min 0.0 $strobes
set_input_delay  {*}$clk_arrival  -max 3.3 $strobes

# AHB-Lite, north
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}$hclk_arrival -min 0.0 $ahb_in
set_input_delay  {*}$hclk_arrival -max 9.4 $ahb_in
set_output_delay {*}$hclk_arrival -min 0.0 $ahb_out
set_output_delay {*}$hclk_arrival -max 9.4 $ahb_out

# Both resets count from the pin. hresetn keeps its removal check against
# hclk, and the bounds below stand in for recovery.
set_input_delay  {*}$hclk_arrival -min 0.0 [get_ports hresetn]
set_input_delay  {*}$hclk_arrival -max 0.0 [get_ports hresetn]
set_input_delay  {*}$clk_arrival  -min 0.0 [get_ports rst_n]
set_input_delay  {*}$clk_arrival  -max 0.0 [get_ports rst_n]

# Scan ports count from the pin, since the false paths below remove them
set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival  0.0 $scan_clk_in
set_output_delay {*}$clk_arrival  0.0 $scan_clk_out
set_input_delay  {*}$hclk_arrival 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_arrival 0.0 [get_ports {scan_out[7]}]

# =============================================================================
# Resets
# =============================================================================
# rst_n is asserted at any time and released through the two-flop
# synchronizer, so its recovery check gives way to a bound of one period
set_max_delay 8.14 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation to a clock exists for the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
# hresetn also reaches the clk side synchronizer, so its recovery paths get
# the crossing bound, which is tighter than the hclk period
set_max_delay 8.14 -ignore_clock_latency -from [get_ports hresetn]

# =============================================================================
# Crossings between clk and hclk
# =============================================================================
# Crossings pass through synchronizers or handshakes, so the data paths get
# a bound of one clk period to keep the skew between bits of a bus small
set_max_delay 8.14 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# The receiving synchronizer or handshake ignores hold between the clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Same bound from hclk to clk, through the toggle and shadow handshakes
set_max_delay 8.14 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The receiving synchronizer or handshake ignores hold between the clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# =============================================================================
# Scan ports
# =============================================================================
# Scan inputs reach only the unselected scan data pins, whose hold check stays
set_false_path -setup -from [get_ports {scan_in[*]}]
# Scan outputs are read by the tester in shift mode only
set_false_path -to   [get_ports {scan_out[*]}]
