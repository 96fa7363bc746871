# =============================================================================
# func.sdc : functional mode, clk_core at 943 ps
# =============================================================================

set core_period 943

source constraints/clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

set budget(src)  470
set budget(cu)   425
set budget(pred) 330
set budget(res)  425
set budget(test) [expr {0.4 * $core_period}]

source constraints/ports.tcl
