# =============================================================================
# eco_edit.tcl : netlist changes of releases 1.2 and 1.3 on spares
# =============================================================================

source [file dirname [info script]]/common.tcl

set base [env_or ECO_BASE build/flow/6_final.odb]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {![file exists $base]} {
  error "eco: no base database $base"
}
read_db $base
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $flow_dir

proc fail {message} {
  puts "FAIL eco_edit: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Objects of release 1.1
# ------------------------------------------------------------------------------

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

# The net must be driven by a cell of the expected kind, so that a changed
# netlist stops the script instead of wiring the wrong signal.
proc driven_net {name master_pattern} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match $master_pattern $master]} {
        fail "net $name is driven by $master, not $master_pattern"
      }
      return $net
    }
  }
  fail "net $name has no driver"
}

# Names are matched with their escapes removed
proc register {pattern} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "[llength $matches] registers match $pattern"
  }
  return [lindex $matches 0]
}

# Register block, traced from the start-pending register: its OA21 takes
# the synchronous reset on B and the start write on A2, an AND4 of the ring's
# write flag, the command strobe, the decode of address bits 3 to 1 and a
# second AND4 that holds address bit 0.
proc driver_of {net pattern what} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        fail "$what is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  fail "$what has no driver"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

set pending      [register {u_core_regs.bist_pending$*}]
set pending_gate [driver_of [input_net $pending D] OA21* "the start-pending D input"]
set reset_net    [input_net $pending_gate B]
set start_gate   [driver_of [input_net $pending_gate A2] AND4* "the start write"]
set write_net    [input_net $start_gate A]
set command_net  [input_net $start_gate B]
set upper_net    [input_net $start_gate C]
set start_low    [driver_of [input_net $start_gate D] AND4* "the start write, low half"]
set address_net  [input_net $start_low C]
set data_net     [driven_net {hs_wdata\[1\]} INV*]
driver_of $command_net AND3* "the command strobe"
driver_of $upper_net NOR2* "the decode of address bits 3 to 1"
if {[$write_net getName] ne "u_ring_node.hs_write"} {
  fail "the start write takes [$write_net getName], not the ring's write flag"
}

set read_bit    [register {u_core_regs.hs_rdata\[1\]$*}]
set read_d      [[$read_bit findITerm D] getNet]

set runner_flops {}
foreach point {a b} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend runner_flops [register "u_vote.u_point_$point.u_runner.mode_upper\\\[$bit\\\]\$*"]
  }
}

# ------------------------------------------------------------------------------
# Spare pool
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_kind {inst} {
  if {[regexp {^spare_[0-9]+_([a-z_0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    return $kind
  }
  return ""
}

# A spare is free while its output is open
set free [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind eq "" || [string match tie* $kind]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}

# The committed plan names the spare of each step in order. Without a plan
# (ECO_PLAN=none) each step takes the nearest free spare of its kinds, which
# is how the plan was made.
set plan {}
set plan_file [env_or ECO_PLAN eco/release_1_3_spares.csv]
if {$plan_file ne "none"} {
  if {![file exists $plan_file]} {
    fail "no spare plan $plan_file"
  }
  set handle [open $plan_file r]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line] && ![string match instance,* $line]} {
      lappend plan [lindex [split $line ,] 0]
    }
  }
  close $handle
}
set step 0

proc nearest_spare {kinds point} {
  set best ""
  set best_distance 0
  foreach kind $kinds {
    if {![dict exists $::free $kind]} {
      continue
    }
    foreach inst [dict get $::free $kind] {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare of kind [join $kinds /]"
  }
  return $best
}

proc take_spare {kinds point} {
  if {[llength $::plan] > 0} {
    set name [lindex $::plan $::step]
    if {$name eq ""} {
      fail "the plan ends at step $::step"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      fail "spare $name of the plan is missing"
    }
  } else {
    set inst [nearest_spare $kinds $point]
  }
  incr ::step
  set kind [spare_kind $inst]
  if {$kind ni $kinds || [lsearch -exact [dict get $::free $kind] $inst] < 0} {
    fail "spare [$inst getName] is not a free [join $kinds /]"
  }
  lassign [centre $inst] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($::dbu)}]
  if {$distance > [env_or ECO_REACH_UM 40]} {
    fail "spare [$inst getName] lies [format %.1f $distance] um from its loads"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  return $inst
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set changed [dict create]
set used {}

proc mark {net} {
  dict set ::changed [$net getName] $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    fail "net eco_$name exists"
  }
  $net setSigType SIGNAL
  mark $net
  return $net
}

# One function on one spare; inputs are pin-net pairs, the output gets a new
# net. An and2 on an AO22 uses its A pair and keeps the B pair tied low.
proc place_gate {function point inputs output_name {replaced ""}} {
  switch $function {
    and2  { set kinds {and2 ao22} }
    dff   { set kinds {dff} }
    default { set kinds [list $function] }
  }
  set inst [take_spare $kinds $point]
  set kind [spare_kind $inst]
  $inst setDoNotTouch 0
  if {$kind eq "ao22" && $function eq "and2"} {
    set inputs [string map {"A " "A1 " "B " "A2 "} $inputs]
  }
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    move_pin $iterm $net
  }
  set out_pin [expr {[string match *dff $kind] ? "QN" : "Y"}]
  set out [new_net $output_name]
  [$inst findITerm $out_pin] connect $out
  $inst setDoNotTouch 1
  lappend ::used [list [$inst getName] [[$inst getMaster] getName] $function $replaced]
  return $out
}

# Stored bit, next to the register block. Its QN is the inverse of the bit.
set core_point  [centre $read_bit]
set select_net  [place_gate and2 $core_point [list A $command_net B $upper_net] credit_select u_core_regs.credit_off]
set access_net  [place_gate and2 $core_point [list A $select_net B $address_net] credit_access u_core_regs.credit_off]
set write_n_net [place_gate nand2 $core_point [list A $access_net B $write_net] credit_write_n u_core_regs.credit_off]
set write_net_t [place_gate inv $core_point [list A $write_n_net] credit_write u_core_regs.credit_off]

set flop [take_spare dff $core_point]
$flop setDoNotTouch 0
lappend used [list [$flop getName] [[$flop getMaster] getName] dff u_core_regs.credit_off]
set clock_net [[$flop findITerm CLK] getNet]
if {$clock_net eq "NULL" || ![string match clk_core* [$clock_net getName]] && [$clock_net getSigType] ne "CLOCK"} {
  fail "spare flop [$flop getName] is not on the clk_core tree"
}
set bit_n_net [new_net credit_off_n]
[$flop findITerm QN] connect $bit_n_net
set bit_net   [place_gate inv $core_point [list A $bit_n_net] credit_off u_core_regs.credit_off]
set hold_net  [place_gate ao22 $core_point [list A1 $write_net_t A2 $data_net B1 $write_n_net B2 $bit_net] credit_next u_core_regs.credit_off]
set next_net  [place_gate and2 $core_point [list A $hold_net B $reset_net] credit_d u_core_regs.credit_off]
move_pin [$flop findITerm D] $next_net

# Read-back into bit 1 of the response
set read_term [place_gate nand2 $core_point [list A $access_net B $bit_net] credit_read_n u_core_regs.hs_rdata\[1\]]
set read_old  [place_gate inv $core_point [list A $read_d] read_bit1_n u_core_regs.hs_rdata\[1\]]
set read_new  [place_gate nand2 $core_point [list A $read_old B $read_term] read_bit1 u_core_regs.hs_rdata\[1\]]
move_pin [$read_bit findITerm D] $read_new

# Runner-up one-hot cleared at its D, both points, through one buffer
set sum_x 0
set sum_y 0
foreach inst $runner_flops {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set vote_point [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
set gate_net [place_gate buf $vote_point [list A $bit_n_net] credit_off_vote_n u_vote.u_point_*.u_runner.mode_upper]
foreach inst $runner_flops {
  set d_iterm [$inst findITerm D]
  set d_net [$d_iterm getNet]
  regsub {\$.*$} [$inst getName] "" register_name
  regsub -all {\\} $register_name "" register_name
  regsub -all {[^A-Za-z0-9]+} $register_name "_" net_name
  set gated [place_gate and2 [centre $inst] [list A $d_net B $gate_net] ${net_name}_d $register_name]
  move_pin $d_iterm $gated
}

# ------------------------------------------------------------------------------
# Age of the ring request (release 1.3)
# ------------------------------------------------------------------------------

# Two clk_ring spares delay the request by two cycles. Until then the logic
# loads of the core-active sample see the core as active: the inverted
# sample is ANDed with NAND(request, not aged). The scan chain keeps the
# sample itself.
set active_sync   [register {u_ring_node.u_active_sync.q$*}]
set active_n_net  [[$active_sync findITerm QN] getNet]
set request_net   [driven_net u_ring_node.hs_req INV*]
set active_loads  {}
foreach iterm [$active_n_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend active_loads $iterm
  }
}
if {[llength $active_loads] == 0} {
  fail "the core-active sample has no load"
}

set ring_point [centre $active_sync]
proc ring_flop {point data register} {
  set flop [take_spare ring_dff $point]
  $flop setDoNotTouch 0
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match clk_ring* [$clock_net getName]] && [$clock_net getSigType] ne "CLOCK"} {
    fail "spare flop [$flop getName] is not on the clk_ring tree"
  }
  move_pin [$flop findITerm D] $data
  set out [new_net [string map {. _ [ _ ] ""} $register]_n]
  [$flop findITerm QN] connect $out
  $flop setDoNotTouch 1
  lappend ::used [list [$flop getName] [[$flop getMaster] getName] ring_dff $register]
  return $out
}
set age0_n  [ring_flop $ring_point $request_net {u_ring_node.request_age[0]}]
set age0    [place_gate inv $ring_point [list A $age0_n] request_age0 {u_ring_node.request_age[1]}]
set age1_n  [ring_flop $ring_point $age0 {u_ring_node.request_age[1]}]
set young_n [place_gate nand2 $ring_point [list A $request_net B $age1_n] request_young_n u_ring_node.active]
set active_n [place_gate and2 $ring_point [list A $active_n_net B $young_n] active_n u_ring_node.active]
foreach iterm $active_loads {
  move_pin $iterm $active_n
}

# ------------------------------------------------------------------------------
# Changed nets lose their wires
# ------------------------------------------------------------------------------

set handle [open $flow_dir/6_1_changed_nets.txt w]
puts $handle "# nets whose pins the changes alter; all other wires are held"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle "$name [llength [$net getITerms]]"
}
close $handle

set handle [open $flow_dir/6_1_used_spares.csv w]
puts $handle "# Spares used by the changes, written by flow/eco_edit.tcl"
puts $handle "instance,cell,function,register"
foreach row $used {
  puts $handle [join $row ,]
}
close $handle

puts "eco_edit: [llength $used] spares used, [dict size $changed] nets changed"
write_db $flow_dir/6_1_edit.odb
write_def $flow_dir/6_1_edit.def

# ------------------------------------------------------------------------------
# Router markers of release 1.1 round the change
# ------------------------------------------------------------------------------

# The window holds every pin of the changed nets with 5 um round it. The
# final stage checks the same window and allows no marker that is not here.
set margin [expr {5 * $dbu}]
set box {}
foreach net [dict values $changed] {
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                  [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set handle [open $flow_dir/6_1_drc_box.txt w]
puts $handle $box
close $handle
set_thread_count $threads
drt::check_drc -box $box -output_file $flow_dir/6_1_base_drc.rpt -marker_name eco_base
