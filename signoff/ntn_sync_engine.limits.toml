# NTN sync engine: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.14                # crossing bound: one clk period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.14
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]                  # scan shift at 20 MHz on both clocks
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

# Ports in functional mode
[[timing.port]]
name = ["sample_in_*"]             # notch, from the DFE
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["sample_out_*"]            # west, to the demodulator
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 9.4]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 9.4]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["timer_*", "gnss_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: 11,700 cycles at 6 lanes, inversely with lane count
[[goal]]
figure = "search_cycles_times_lanes"
value = "bench_search_cycles * bench_lanes"
max = 70200

[[goal]]
figure = "bench_sample_latency_cycles"
max = 7

# Outline frozen with the RTL: revision A at 49% utilization,
# W 2,739.84 um by H 1,712.34 um (bounding box of the L)
[[goal]]
figure = "die_area_um2"
max = 4691600
