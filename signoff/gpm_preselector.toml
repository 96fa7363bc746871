# =============================================================================
# gpm_preselector.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/gpm_preselector.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Block goals
# -----------------------------------------------------------------------------

# The block keeps half of the specification's 3% of static drop per rail, so
# that the top level has the other half for its grid from the bumps.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# A metal-only change reroutes nets and can repair hold only with spare delay
# cells, and flat timing at the top costs another 4 to 6 ps, so the block
# keeps 10 ps of hold at SS and FF in every mode.
[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_mbist_SS_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010

# Port registers within 30 ps of the clock mean
[[goal]]
figure = "port_skew_ns"
max    = 0.030

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Test insertion
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties the chain outputs low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func", "mbist"]
reason = "each reset port asserts its domain at once and is released through a two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.hs_req"]
reason = "request level of the four-phase register handshake, ring to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.hs_ack", "u_core_regs.core_active"]
reason = "acknowledge and core-active levels, core to ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hs_write", "u_ring_node.hs_addr", "u_ring_node.hs_wdata"]
reason = "command held by the ring from before the request rises until the acknowledge is seen, and taken only with the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.hs_rdata", "u_core_regs.hs_err"]
reason = "response held by the core from before the acknowledge rises until the next command, and taken only with the synchronised acknowledge"

# -----------------------------------------------------------------------------
# Hand-off views, written by make views
# -----------------------------------------------------------------------------

# views/ holds release 1.2. The views that its ECO changes are compared with
# the copies of release 1.1 under views/release_1_1.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/release_1_1/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/gpm_preselector_pins.csv"
built     = "build/views/gpm_preselector_pins.csv"

[[rebuilt]]
committed = "views/release_1_1/gpm_preselector_spares.csv"
built     = "build/views/gpm_preselector_spares.csv"

[[rebuilt]]
committed = "views/release_1_1/*.sdc"
built     = "build/views/*.sdc"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[18]", "res_data[19]", "res_data[20]", "res_data[21]", "res_data[22]",
          "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]",
          "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]"]
reason = "reserved bits of the result beat, which read as zero"
