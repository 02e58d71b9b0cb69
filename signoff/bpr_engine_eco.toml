# ----------------------------------------------------------------------------
# bpr_engine_eco.toml
# Sign-off of the engine's 714 ps bin
# ----------------------------------------------------------------------------

# The bin keeps the base's outline and supply pins, so the feed points that
# the base's abstract stage writes hold for it too.
include = ["signoff/bpr_engine.limits.toml", "build/bpr_engine/power_sources.toml"]
design  = "designs/bpr_engine.json"

# ---- files ------------------------------------------------------------------

# The timing ECO changes no logic, so the final netlist is still held to the
# base's synthesized one.
[files]
synth = "build/bpr_engine/synth.v"
def   = "build/bpr_engine_eco/final.def"
gds   = "build/bpr_engine_eco/final.gds"

# ---- modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpr_engine.sdc"]
vars = { clk_period = "714.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpr_engine.shift.sdc"]

# ---- ports ------------------------------------------------------------------

# The base's budgets: half the period in and out, from the mean clock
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

# ---- power ------------------------------------------------------------------

# The bench clocks at design.json's 741 ps unless it is told otherwise, so
# the workload's run gets the bin's period.
[power]
workload = "test=basic +period_ns=0.714"

# ---- frozen -----------------------------------------------------------------

# Against the base's routed layout, the ECO may change cell sizes and
# thresholds and add buffers, which logic allows. Each round locks the start
# cells that keep their width while new cells are placed, so none of those
# may move. The fillers that every round places again are not counted.
[frozen]
start = "build/bpr_engine/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# ---- goals ------------------------------------------------------------------

# The bin's period, and the outline of RTL freeze.
[[goal]]
figure = "period_ns"
max    = 0.714

[[goal]]
figure = "die_area_um2"
max    = 28784
