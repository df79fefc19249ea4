# auckland_tic, 1.1 GHz grade: the specification's limits with clk_core and clk_adc at 1.1 GHz
kind = "block"
kit = "asap7"
# planned size, about 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power per macro for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_128x64 = 0.5
macro_mw.fakeregfile_64x64 = 0.5
macro_mw.fakeregfile_32x46 = 0.5
macro_mw.fakeregfile_128x64 = 0.5

# longest bound on a crossing or an asynchronous input: one fast-clock period
[timing]
max_delay_ns = 0.909

# clocks, functional mode: 1.1 GHz on the fast clocks
[[timing.clock]]
name = ["clk_core", "clk_adc"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core", "clk_adc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# converter data from the abutting back-end, on clk_adc
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# corrected samples to the abutting acquisition block, on clk_core
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# run from the trigger logic across the die, on clk_core
[[timing.port]]
name = ["run"]
modes = ["func"]
input_ns = [0.0, 0.55]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# scan ports outside shift, where they are timed at all
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# drivers and loads of the abutting blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, from the workload run's FIGURE out_samples_per_cycle
[[goal]]
figure = "bench_out_samples_per_cycle"
min = 2.0

# latency port to port, from every run's FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 520

# the same latency in every run: reset, restart and coefficient-set switch
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the outline fixed at RTL freeze: 413.964 by 105.030 um, the 4:1 strip at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43478.7

# workload power: release 1.1's 115 mW at 2.0 GS/s, the same energy per sample at 2.2 GS/s
[[goal]]
figure = "power_mw"
max = 126.5
