# =============================================================================
# clocks.tcl : clocks, drivers and loads shared by every mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000        [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ring}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The hand-off timing models are written without driving cells, because a
# driving cell on the clock port adds its delay to every arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit has one view of each fakeram7 macro, typical (0.7 V, 25 C), and no
# SS or FF view, so every corner times the macros from it. The 10% each way is
# the project's own allowance for that and has no source in the kit: setup at
# SS and hold at FF of the paths into and out of the macros are estimates, and
# make macro-paths reports their slack alone at each corner and mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
