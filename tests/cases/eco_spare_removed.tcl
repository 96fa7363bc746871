# =============================================================================
# eco_spare_removed.tcl : base database without the planned credit flop
# =============================================================================

source flow/common.tcl

set base [env_or ECO_BASE build/flow/6_final.odb]
set out  [env_or ECO_CASE_DB build/eco/tests/spare_removed.odb]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $base
set block [ord::get_db_block]

# The plan's one clk_core flop holds the stored bit, and no other step can
# take it.
set victim ""
set handle [open [env_or ECO_PLAN eco/release_1_3_spares.csv] r]
foreach line [split [read $handle] \n] {
  if {[regexp {^spare_[0-9]+_dff_} $line]} {
    set victim [lindex [split $line ,] 0]
  }
}
close $handle
set inst [$block findInst $victim]
if {$victim eq "" || $inst eq "NULL"} {
  error "no planned spare flop in the base database"
}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
file mkdir [file dirname $out]
write_db $out
puts "eco_spare_removed: $victim removed"
