# ----------------------------------------------------------------------------
# bpr_top_eco.toml
# Sign-off of the top's 714 ps bin
# ----------------------------------------------------------------------------

# The bin keeps the base's outline, bumps and straps, so the feed points that
# the base's flow writes hold for it too.
include = ["signoff/bpr_top.limits.toml", "build/bpr_top/power_sources.toml"]
design  = "design.json"

# The top times four engine views and 2.4 million filler instances, so every
# tool gets three times its usual time.
patience = 3

# ---- files ------------------------------------------------------------------

# The timing ECO changes no logic, so the final netlist is still held to the
# base's synthesized one.
[files]
synth = "build/bpr_top/synth.v"
def   = "build/bpr_top_eco/final.def"
gds   = "build/bpr_top_eco/final.gds"

# ---- modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpr_top.sdc"]
vars = { clk_period = "714.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpr_top.shift.sdc"]

# ---- ports ------------------------------------------------------------------

[[timing.port]]
name       = ["ref_ready", "src_ready"]
modes      = ["func", "shift"]
output_pct = [0, 50]

[[timing.port]]
name      = ["res_ready"]
modes     = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# ---- registers clocked apart -------------------------------------------------

[[timing.offset]]
name   = ["u_cand.accepted_data*", "u_cand.in_valid*"]
reason = "the candidate input registers hang two clock tree stages ahead of the others (about 40 to 90 ps at SS), so that the inputs, which arrive at 65% of the period with no minimum delay, meet hold at FF without the hold buffers that cost them setup at SS; the paths behind the registers start early and have room"

# ---- macros -----------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The engines are the engine's own 714 ps bin.
[[macro]]
name = "bpr_engine"
lef  = "build/bpr_engine_eco/bpr_engine.lef"
gds  = "build/bpr_engine_eco/final.gds"
lib  = { slow = "build/bpr_engine_eco/bpr_engine_ss.lib", typical = "build/bpr_engine_eco/bpr_engine_tt.lib", fast = "build/bpr_engine_eco/bpr_engine_ff.lib" }

# ---- scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan; the top's clk flops form chains 32 to 35 and its pclk flops chain 36, stitched after the first placement, and the RTL ties those scan outputs low"

# ---- structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register, the weight pairs, holds 30 bits, so bits 31 and 30 of every APB write are ignored as the register map gives them"

# ---- crossings --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset enters its own three-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "the APB reset enters its own three-stage synchronizer on pclk"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_engine*.scan_in"]
reason = "the engines' chains take their scan inputs straight from the top's ports; functional mode holds scan_en low, so the engines' scan flops ignore them, and shift mode times them on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.commit_request*", "u_apb.fetch_acknowledge*", "u_apb.snapshot_acknowledge*",
          "u_config.commit_acknowledge*", "u_config.fetch_request*", "u_config.snapshot_request*"]
reason = "request and acknowledge levels of the commit, fetch and snapshot handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.shadow*"]
reason = "the committed shadow stands still from its commit or fetch request until the core acknowledges the copy"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot*"]
reason = "the status snapshot stands still from its request until the APB side acknowledges; rst_n clears the request at once, so after rst_n the core loads no snapshot until its fetch handshake has ended, which is after any copy of the old request"

# ---- power ------------------------------------------------------------------

# The bench clocks at design.json's 741 ps unless it is told otherwise, so
# the workload's run gets the bin's period.
[power]
workload = "test=workload +period_ns=0.714"

# ---- frozen -----------------------------------------------------------------

# Against the base's routed layout, the ECO may change cell sizes and
# thresholds and add buffers, which logic allows. Each round locks the start
# cells that keep their width while new cells are placed, so none of those
# may move. The fillers that every round places again are not counted.
#
# The round's repair resized one hold buffer on a candidate port path, and
# the legalizer moved it one site to fit (round 1 on top-route-13).
[frozen]
start  = "build/bpr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["hold15399"]
reason = "the round's repair resized hold15399, a hold buffer on a candidate port path, and the legalizer moved it one site (0.054 um) east to fit the new cell; it stays on the same nets and clock"

# ---- goals ------------------------------------------------------------------

# The bin's period, and the outline of RTL freeze (386.37 x 577.53 um).
[[goal]]
figure = "period_ns"
max    = 0.714

[[goal]]
figure = "die_area_um2"
max    = 223141
