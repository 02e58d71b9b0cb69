# ----------------------------------------------------------------------------
# bpr_engine.limits.toml
# Engine partition limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 130000           # twice the 65,000-cell estimate

# ---- core clock -------------------------------------------------------------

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

# ---- power and routing ------------------------------------------------------

# The 3% static drop per rail is shared: 1% here, 2% at the top.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256    = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# ---- outline ----------------------------------------------------------------

# Frozen with the RTL: the die that the 62% starting utilization gave
# (149.31 x 192.78 um).
[[goal]]
figure = "die_area_um2"
max    = 28784
