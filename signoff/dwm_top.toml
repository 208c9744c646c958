# ======================================================================
#  dwm_top.toml              sign-off configuration of dwm_top
# ======================================================================

include  = "signoff/dwm_top.limits.toml"
design   = "design.json"
patience = 4

# The build folder of the flow; a run on another folder gives -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
#  Port budgets beyond the specification's
# ----------------------------------------------------------------------

# lane ready is registered and leaves with the lane budget
[[timing.port]]
name      = "lane*_ready"
modes     = ["func"]
output_ns = [0.0, 0.40]

# scan ports idle in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# shift mode runs both clocks at 10 ns and keeps the functional budgets
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "lane*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "link_tx*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "link_rx*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "rc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

# ----------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# ----------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset input is sampled as data by a two-flop sync_cell in its own clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizers are outside the chains and the resets are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.loop_req*", "u_cfg.loop_ack*"]
reason = "the request and acknowledge toggles of the configuration and status loop"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.loop_dedup_enable*", "u_cfg.status_flags*", "u_cfg.data_frames*",
          "u_cfg.ref_frames*", "u_cfg.crc_errors*", "u_cfg.dropped[*"]
reason = "configuration and status words are held stable while the other side samples them after its synchronized toggle"
