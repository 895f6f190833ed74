# Kingpost-DTE sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the first planned 50,000 instances; the corrected estimate is about 70,000
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power, and static drop is linear in current
ir_drop_pct = 2.4

[timing]
# Reset inputs and the TCK crossings, one core period
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan clocks, 100 MHz on both core and configuration trees
[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Test access port
[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.5]

# Write taps, data movers adjacent
[[timing.port]]
name = "wtap_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ring posts and command events, queue front end farther away
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cev_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Harvest and snapshot stream
[[timing.port]]
name = "harv_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Registers
[[timing.port]]
name = "axil_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test access port and scan
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained marking, two marks a cycle on spread single-page writes
[[goal]]
figure = "bench_marks_per_kcycle"
min = 2000

# Harvest drain, 64 bits a cycle
[[goal]]
figure = "bench_harvest_bits_per_cycle"
min = 64

# MBIST through the TAP, under 20,000 core cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# Mark commit while a ring post of its function waits
[[goal]]
figure = "bench_mark_commit_cycles_max"
max = 8

# Ring post with no earlier marks pending
[[goal]]
figure = "bench_post_pass_cycles_max"
max = 4

# Back-to-back marks to one word
[[goal]]
figure = "bench_merge_bubbles"
max = 0

# Outline fixed at RTL freeze: 1.8:1 at 54% utilization, die 256.608 x 142.560 um
[[goal]]
figure = "die_area_um2"
min = 36550
max = 36600
