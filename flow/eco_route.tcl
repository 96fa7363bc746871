# =============================================================================
# eco_route.tcl : routing of the changed nets alone
# =============================================================================

# The router rips up neighbours and clock trunks of any net that it routes on
# a routed database, whatever their wire type. In this scratch session every
# other net's wiring becomes placement obstructions of the same rectangles
# (each via as its metal and cut boxes), the net itself is marked special so
# that neither router takes it up, and only the changed nets are left to
# route. Obstructions, not special wiring: the router checks the corner
# spacing of its wires against obstructions, but not against special wiring
# of signal nets (run r14: 30 corner-spacing markers at sign-off, none in the
# router's own report). The session starts from DEF, since the conversion on
# a database read from .odb crashes.

source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/6_1_edit.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_thread_count [env_or FLOW_ROUTE_THREADS $threads]

proc fail {message} {
  puts "FAIL eco_route: $message"
  exit 1
}

set changed [dict create]
set handle [open $flow_dir/6_1_changed_nets.txt r]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    dict set changed [lindex [split [string trim $line] " "] 0] 1
  }
}
close $handle

# ------------------------------------------------------------------------------
# Held nets as obstructions
# ------------------------------------------------------------------------------

# Each rectangle stands alone, so a via box inside a wire shows corners that
# the merged wire does not have; the router then keeps its wires a little
# further from held metal than the rules need, never nearer.
set held 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[odb::dbShape_isVia $box]} {
          lassign [odb::dbShape_getViaXY $box] x y
          set via [odb::dbShape_getTechVia $box]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $box]
          }
          foreach via_box [$via getBoxes] {
            odb::dbObstruction_create $block [$via_box getTechLayer] \
              [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            incr shapes
          }
        } else {
          odb::dbObstruction_create $block [odb::dbShape_getTechLayer $box] \
            [odb::dbShape_xMin $box] [odb::dbShape_yMin $box] \
            [odb::dbShape_xMax $box] [odb::dbShape_yMax $box]
          incr shapes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as $shapes obstructions, [dict size $changed] nets to route"

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is not in the edited DEF"
  }
  if {[$net getWire] ne "NULL"} {
    fail "changed net $name still has wires"
  }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The router's last pass can leave a few places that its own checker, run on
# the final database, still marks (run r15: two corner-spacing and four
# end-of-line markers on changed nets after a report of 0). make eco-keepouts
# writes each such marker, 10 nm wider on every side, to the committed
# keep-out list, and the route starts with an obstruction on its layer there.
set keepouts [env_or ECO_KEEPOUTS none]
set keepout_count 0
if {$keepouts ne "none"} {
  if {![file exists $keepouts]} {
    fail "keep-out list $keepouts is missing"
  }
  set handle [open $keepouts r]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match layer,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      fail "unread keep-out line: $line"
    }
    lassign $fields layer_name xl yl xh yh
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fail "keep-out on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer $xl $yl $xh $yh
    incr keepout_count
  }
  close $handle
}
puts "eco_route: $keepout_count keep-outs"

# The changed nets stay below the held masks, on M2 to the ECO's top layer.
set top_layer [env_or ECO_TOP_LAYER M4]
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.10
global_route -allow_congestion -verbose

detailed_route -output_drc $flow_dir/6_2_route_drc.rpt -verbose 1

set markers 0
if {[file exists $flow_dir/6_2_route_drc.rpt]} {
  set handle [open $flow_dir/6_2_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco_route: $markers router markers"
if {$markers > 0} {
  fail "$markers router markers remain, see $flow_dir/6_2_route_drc.rpt"
}

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "changed net $name was not routed"
  }
}
write_def $flow_dir/6_2_route.def
