# ----------------------------------------------------------------------------
# bpr_engine.toml
# Sign-off of the engine partition
# ----------------------------------------------------------------------------

# The feed points of the static drop analysis are written by the flow.
include = ["signoff/bpr_engine.limits.toml", "build/bpr_engine/power_sources.toml"]
design  = "designs/bpr_engine.json"

# ---- files ------------------------------------------------------------------

[files]
synth = "build/bpr_engine/synth.v"
def   = "build/bpr_engine/final.def"
gds   = "build/bpr_engine/final.gds"

# ---- modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpr_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpr_engine.shift.sdc"]

# ---- ports ------------------------------------------------------------------

# The engine's own budgets: half the period in and out, from the mean clock
# arrival, with the drivers and loads of the constraints.
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 2.0

# ---- macros -----------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ---- scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into 8 chains after the first placement; the RTL leaves scan_in unread and ties scan_out low"

# ---- structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[68]"]
reason = "the descriptor carries the block's configuration bank for the record; the engine takes its weights from the descriptor and has no use for the bank"

# ---- outline ----------------------------------------------------------------

# From RTL freeze on, the die keeps the outline that the 62% starting
# utilization gave (149.31 x 192.78 um).
[[goal]]
figure = "die_area_um2"
max    = 28784
