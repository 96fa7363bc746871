# ==============================================================================
# gpm_preselector.limits.toml : specified sign-off targets of the preselector
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power at full rate
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram7_128x64 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.943                # crossings and asynchronous inputs

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func", "mbist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["src_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["cu_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["pred_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["res_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test pins
[[timing.port]]
name       = ["scan_*", "test_*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput and test time
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_ctu_cycles"         # three CU depths of one CTU
max    = 8192

[[goal]]
figure = "bench_cu64_cycles"        # one 64x64 CU with its pair load
max    = 2560

[[goal]]
figure = "bench_mbist_cycles"       # March C- over all 24 macros
max    = 8000

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Bounding box of the L outline, W 255.744 um by H 181.98 um, notch included
[[goal]]
figure = "die_area_um2"
min    = 46539
max    = 46541
