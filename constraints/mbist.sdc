# =============================================================================
# mbist.sdc : memory BIST at full clk_core rate
# =============================================================================

set core_period 943

source constraints/clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# MBIST runs with the test controls low, as in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST select held at 1 on the controller's select register and on its copy
# near each memory group. Every register of the kit has only an inverted
# output, so that output is held at 0.
set select_registers [get_cells -hierarchical -filter "ref_name =~ *DF*" *bist_sel*]
set_case_analysis 0 [get_pins -of_objects $select_registers -filter "direction == output"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

set budget(src)  470
set budget(cu)   425
set budget(pred) 330
set budget(res)  425
set budget(test) [expr {0.4 * $core_period}]

source constraints/ports.tcl
