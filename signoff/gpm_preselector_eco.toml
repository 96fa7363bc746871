# =============================================================================
# gpm_preselector_eco.toml : sign-off of the metal-only ECO, release 1.3
# =============================================================================

include = "signoff/gpm_preselector.limits.toml"
name    = "gpm_preselector-eco"
design  = "build/eco/src/design.json"

# The frozen check's failing case (make eco-frozen-test) sets another database.
[vars]
eco_odb = "build/eco/flow/6_final.odb"

[files]
synth = "build/eco/flow/1_synth.v"
odb   = "$eco_odb"
gds   = "build/eco/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout of release 1.1
# -----------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the changed nets are routed on M2 to M4 and their release 1.1 wires reach M5 at most, so every mask from V5 up, the M8 and M9 supply grid included, stays that of release 1.1"

# -----------------------------------------------------------------------------
# Block goals
# -----------------------------------------------------------------------------

# Setup slack in every mode at SS, as in release 1.1
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0
[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.0
[[goal]]
figure = "setup_slack_mbist_SS_ns"
min    = 0.0

# The ECO has spent the reroute's share of the 10 ps that release 1.1 kept,
# so the block keeps the 6 ps that flat timing at the top can cost.
[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.006
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.006
[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.006
[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.006
[[goal]]
figure = "hold_slack_mbist_SS_ns"
min    = 0.006
[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.006

# Half of the 3% per rail stays with the top level, as in release 1.1.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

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
# Hand-off views of release 1.3, written by make eco-views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/gpm_preselector_pins.csv"
built     = "build/eco/views/gpm_preselector_pins.csv"

[[rebuilt]]
committed = "views/gpm_preselector_spares.csv"
built     = "build/eco/views/gpm_preselector_spares.csv"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/eco/views/*.sdc"

# -----------------------------------------------------------------------------
# Faults of the changes of releases 1.2 and 1.3
# -----------------------------------------------------------------------------

# The patches edit the patched sources under build/eco/src, which the bench
# reads, so no rebuild is needed.
[[fault]]
patch = "tests/cases/eco_fault_gate_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_wrong_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_reset_one.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_request_age.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[18]", "res_data[19]", "res_data[20]", "res_data[21]", "res_data[22]",
          "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]",
          "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]"]
reason = "reserved bits of the result beat, which read as zero"
