# =============================================================================
# scan_swap.tcl : replace functional flops by SDFHx1 scan flops
# =============================================================================

source [file dirname [info script]]/common.tcl

read_stage 2_1_floorplan
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Synchronisers
# ------------------------------------------------------------------------------

# Reset synchronisers keep their asynchronous clear, and the first stage of a
# level synchroniser keeps its plain flop, so neither joins a chain.
set keep [dict create]
set handle [open $flow_dir/synchronisers.txt]
while {[gets $handle line] >= 0} {
  lassign $line kind first name
  if {$kind eq "reset_sync" || $first} {
    dict set keep $name $kind
  }
}
close $handle

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set flop_master [[ord::get_db] findMaster $flop_cell]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFHx1 has more pins than DFFHQNx1, so each flop is rebuilt under its own
# name. QN keeps its net, SE goes to scan_en and SI waits for the stitcher.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $flop_master} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set names {}
foreach inst [$block getInsts] {
  lappend names [string map {\\ ""} [$inst getName]]
}
foreach name [dict keys $keep] {
  if {[lsearch -exact $names $name] < 0} {
    error "synchroniser flop $name is not in the netlist"
  }
}
puts "scan swap: $swapped flops to $scan_cell, $kept synchroniser flops kept"

save_stage 2_2_scan_swap
