# =============================================================================
# scan_stitch.tcl : 16 scan chains stitched by placement
# =============================================================================

source [file dirname [info script]]/common.tcl

read_stage 3_1_place_gp
set block [ord::get_db_block]

set core_chains [env_or FLOW_CORE_CHAINS 15]
set chain_limit [env_or FLOW_CHAIN_LIMIT 800]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock of a flop is found by walking back through clock gates and
# buffers to the clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne "clk_core" && $port ne "clk_ring"} {
    error "scan flop [$inst getName] is not clocked from a clock port"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------

# Flops are taken along a serpentine over horizontal bands, two bands a
# chain, so that each chain starts and ends near the west edge.
proc serpentine {insts bands} {
  set core [$::block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set chains {}
set core_flops [serpentine [dict get $domains clk_core] [expr {2 * $core_chains}]]
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains clk_core [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
if {[dict exists $domains clk_ring]} {
  lappend chains clk_ring [serpentine [dict get $domains clk_ring] 2]
} else {
  lappend chains clk_ring {}
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A driver left without loads is removed, and its own drivers after it.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {!$loaded} {
      odb::dbNet_destroy $net
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

# Each scan port gets its own buffer, placed at the pin for the legaliser.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_main]
proc port_buffer {name bterm input output} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

file mkdir $flow_dir/reports
set record [open $flow_dir/scan_chains.txt w]
set chain 0
foreach {clock flops} $chains {
  set count [llength $flops]
  if {$count == 0 || $count > $chain_limit} {
    error "chain $chain on $clock holds $count flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer "scan_in_buffer_$chain" $scan_in $port_net $previous
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The tied-low scan output of the RTL is cut loose and its drivers removed.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  port_buffer "scan_out_buffer_$chain" $scan_out $previous $port_net

  puts $record "chain $chain $clock $count scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    puts $record "  [string map {\\ ""} [$inst getName]]"
  }
  puts "scan chain $chain: $clock, $count flops"
  incr chain
}
close $record

global_connect
save_stage 3_2_scan_stitch
