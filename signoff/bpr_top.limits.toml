# ----------------------------------------------------------------------------
# bpr_top.limits.toml
# Top level limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000            # twice the 25,000-cell estimate

# ---- clocks -----------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.741
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---- port budgets -----------------------------------------------------------

[[timing.port]]
name       = ["cand_*"]
modes      = ["func", "shift"]
input_pct  = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name      = ["ref_*"]
modes     = ["func", "shift"]
input_pct = [0, 45]

[[timing.port]]
name      = ["src_*"]
modes     = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name       = ["res_*"]
modes      = ["func", "shift"]
output_pct = [0, 50]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0, 4.0]
output_ns = [0, 4.0]

# ---- power and routing ------------------------------------------------------

# The 3% static drop per rail is shared: 2% here, 1% in each engine.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128  = 4.0

# ---- throughput -------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 2
max    = 4

# A 16x16 pair is 23 filtered rows of 16 samples: 92 cycles at 4, 184 at 2.
[[goal]]
figure = "pair_cycles_over_plan"
value  = "bench_pair_cycles - 368 / bench_samples_per_cycle"
max    = 0

# ---- outline ----------------------------------------------------------------

# Frozen with the RTL: the die that the 62% starting utilization gave
# (386.37 x 577.53 um).
[[goal]]
figure = "die_area_um2"
max    = 223141
