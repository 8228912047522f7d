# Cringle-SM 128-point derivative of the 90 MHz low-power grade: the specification's limits for the block as a whole

kind = "block"
kit = "sky130hd"

# About 36,000 cells are planned for the product; this is the ceiling of twice that.
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 3 mW per 512x32 SRAM at 75 MHz, scaled to the access rate at 90 MHz, held as a bound
# for the 256x32 SRAM, whose view is typical only as well
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.6

# Functional clocks at ss, 1.60 V, 100 C; hold also at ff
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Edge streams and match port, abutting the front-end; the front-end's own share
# stays 5.3 ns at the faster clock
[[timing.port]]
name = ["s_left_*", "s_right_*", "m_match_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Register ring
[[timing.port]]
name = ["ring_sdi", "ring_sdo", "ring_shift", "ring_capture", "ring_update", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# Scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Six 256x32 SRAMs of 190,712.55 um2 each, and no other macro
[[goal]]
figure = "macro_area_um2"
min = 1140000
max = 1150000

# Throughput and latency from the bench's FIGURE lines
[[goal]]
figure = "bench_max_row_interval_cycles"
max = 300

[[goal]]
figure = "bench_max_row_latency_cycles"
max = 640

# Outline, 1.6:1 at 45% starting utilization of the frozen RTL's netlist:
# core 2307.82 x 1441.60 um, die 2328.06 x 1463.36 um
[[goal]]
figure = "die_area_um2"
min = 3406200
max = 3407400

# Power at the workload no higher than the 75 MHz part's 82.8 mW, on the same analysis:
# the bench's sustained run, the SRAMs' typical view and 3.6 mW per SRAM
[[goal]]
figure = "power_mw"
max = 82.8
