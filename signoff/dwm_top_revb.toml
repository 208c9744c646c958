# ======================================================================
#  dwm_top_revb.toml         sign-off configuration of dwm_top rev B
# ======================================================================

include  = "signoff/dwm_top.limits.toml"
name     = "dwm_top-revb"
design   = "$build/eco/design.json"
patience = 4

# The build folder of the flow; make eco-sources writes the patched RTL,
# bench and design file to $build/eco, and the ECO script its results
[vars]
build = "build/flow"

# The ECO writes rev B's netlist (patched.v) as it patches the rev A
# netlist of the database, before the hold buffers and the route. It is
# the reference of the equivalence check; synth.v, the patched RTL
# synthesized afresh, is only the source of the patch.
[files]
synth = "$build/eco/patched.v"
odb   = "$build/eco/final.odb"
gds   = "$build/eco/final.gds"

# ----------------------------------------------------------------------
#  ECO on the routed rev A database
# ----------------------------------------------------------------------

# Cells of rev A keep their places, so macros stay where they are. A cell
# that the ECO has to move is listed under except with its reason.
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_apb.ack_rule$_SDFFE_PP1P_", "u_apb.loop_ack_rule$_SDFFE_PP1P_", "u_cfg.ack_rule$_SDFFE_PP1P_",
          "_52646_", "_52648_", "_52652_", "_52679_", "_52680_",
          "place4164", "place4189", "place4495", "place4903", "place4904", "place4905", "place5161",
          "rebuffer13577", "wire13231"]
reason = "rev B is a functional ECO on the routed rev A database: the clock tree, pins, macros and existing placement are frozen, and the new cells are placed in the decide and APB region. Excepted are the three new flops of CTRL.ACK_RULE and its crossing, which join existing clock leaves as sinks, and the fourteen rev A cells that the patch leaves unread (gates of the old hit flags and the buffers in front of them), which the ECO removes. The names are those of the rev A database of bb33f81"

# at most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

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
stage  = "synthesis"
reason = "rev B's reference netlist is rev A's routed netlist with the patch, so it has the scan chains: flops are swapped in before placement and stitched by location after it, and the ECO puts its new flops into the chains"

# ----------------------------------------------------------------------
#  Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so only address bits 11 to 2 are decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL bits 0 and 1 (DEDUP_EN, ACK_RULE) are the only writable bits of rev B; every other register is read-only and reserved bits ignore writes"

[[allow]]
what   = "unread_input"
names  = ["link_rx_data[4]", "link_rx_data[5]", "link_rx_data[6]", "link_rx_data[7]", "link_rx_data[48]", "link_rx_data[49]", "link_rx_data[50]", "link_rx_data[51]", "link_rx_data[52]", "link_rx_data[53]", "link_rx_data[54]", "link_rx_data[55]", "link_rx_data[56]", "link_rx_data[57]", "link_rx_data[58]", "link_rx_data[59]", "link_rx_data[60]", "link_rx_data[61]", "link_rx_data[62]", "link_rx_data[63]"]
reason = "bits of a link_rx message that no message type names are sent as 0 and ignored"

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
from   = ["u_apb.loop_dedup_enable*", "u_apb.loop_ack_rule*", "u_cfg.status_flags*", "u_cfg.data_frames*",
          "u_cfg.ref_frames*", "u_cfg.crc_errors*", "u_cfg.dropped[*"]
reason = "configuration and status words are held stable while the other side samples them after its synchronized toggle. In a core reset ack keeps following req, so the core loads the snapshot only on a toggle of req, in its reset as out of it"
