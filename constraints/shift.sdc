# =============================================================================
# shift.sdc : scan shift, both clocks at 100 MHz
# =============================================================================

set core_period 10000

source constraints/clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester keeps both resets released while it shifts. In test_mode the
# reset ports reach the ready and valid outputs without a synchroniser.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port gets 40% of its clock's period in shift.
set budget(src)  [expr {0.4 * $core_period}]
set budget(cu)   $budget(src)
set budget(pred) $budget(src)
set budget(res)  $budget(src)
set budget(test) $budget(src)

source constraints/ports.tcl
