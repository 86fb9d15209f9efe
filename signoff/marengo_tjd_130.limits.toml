kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# EVERY SRAM ACTIVE AT PEAK WORKLOAD
# One access per cycle at 130 MHz: the datasheet figures at 117 MHz times 130/117
[power.macro_mw]
RM_IHPSG13_1P_512x64_c2_bm_bist = 11.89
RM_IHPSG13_1P_512x16_c2_bm_bist = 3.35
RM_IHPSG13_1P_64x64_c2_bm_bist = 7.39
RM_IHPSG13_1P_256x64_c2_bm_bist = 9.44

# CORE CLOCK
# The 130 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# FRONT-END BUS CLOCK
[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "fe_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

# JOB INPUT
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# RESULTS
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "m_axis_*"
load_ff = 50.0

# FRONT-END BUS
[[timing.port]]
name = "fe_bus_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# OTHER PORTS AND SCAN SHIFT
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_job_cycles"
max = 24000

[[goal]]
figure = "job_cycles_over_plan"
value = "bench_job_cycles - (12500 + (16 - bench_acs_units) * 1125)"
max = 0

# OUTLINE
# The frozen netlist at 52% starting utilization needs a core of 4.190 mm2; inside a 1.6:1 outline with
# edge margins of about 20 um for the supply bars, that is a die of about 4.375 mm2, with one row of rounding.
[[goal]]
figure = "die_area_um2"
max = 4390000

# CLOCK TREES
# Insertion at most 3.0 ns and skew at most 0.6 ns per domain, at sign-off's own extraction and corners
[[goal]]
figure = "clock_latency_ns"
max = 3.0

[[goal]]
figure = "clock_skew_ns"
max = 0.6
