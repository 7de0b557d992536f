# mpc block limits in the reduced outline, from the specification

kind = "block"
kit = "sky130hd"

# planned size 38,000 cells, ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# sample bus, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.3]

# result stream, west edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# AXI4-Lite and interrupt, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 13.3]

# scan chains, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# workload figures
[[goal]]
figure = "bench_bin_updates_per_cycle"
min = 8.0

[[goal]]
figure = "bench_refit_cycles"
max = 75000

[[goal]]
figure = "bench_fit_cycles"
max = 1200

# reduced outline at RTL freeze
# The full outline less an east strip of one eighth of its core, which holds
# the same cells at 48%, a die of 6.591 mm2; the band is 1% either way.
[[goal]]
figure = "die_area_um2"
min = 6525000
max = 6657000
