# =============================================================================
# floorplan.tcl : L outline, macro arrays, pins and taps
# =============================================================================

source [file dirname [info script]]/common.tcl

read_platform
read_verilog $flow_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABC's buffers go before the outline is sized, since placement repair
# buffers anew.
remove_buffers

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was frozen with the RTL. Its width came from 54% starting
# utilization of the L core, with flops counted at their scan twin's size.
set width      255.744
set height     181.98
set notch_x    153.468
set notch_y    100.44
set margin     1.08
set site_width 0.054

set die  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core [list $margin $margin \
               [expr {$width - $margin}] $margin \
               [expr {$width - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$height - $margin}] \
               $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)
                     - ($width - $notch_x) * ($height - $notch_y)}]

# Starting utilization, with flops counted at the size of their scan twin
set scan_area  [expr {[[[ord::get_db] findMaster $scan_cell] getArea] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# Motion compensation owns the notch: no cell, wire or grid of this block.
set notch [list $notch_x $notch_y $width $height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pins of fakeram7 lie on its west edge in R0, so MY turns them east. Mirrored
# neighbours share an 8 um pin channel, and backs stand 2 um apart.
set halo        2.0
set channel     8.0
set back_gap    2.0
set m4_pitch    0.048

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp $pattern [$inst getName] -> group index]} {
      lappend found [list $group $index $inst]
    }
  }
  return [lsort -index 1 -integer [lsort -index 0 -integer $found]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Macros stand on the site grid in x and on the M4 track grid in y, so that
# every pin of the west (or mirrored east) face lands on a track.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_array {macros x0 y0 orients} {
  foreach entry $macros {
    lassign $entry row column inst
    lassign [macro_size $inst] width height
    set x [snap_up $x0 $::site_width]
    for {set i 0} {$i < $column} {incr i} {
      set gap [expr {[lindex $orients $i] eq "MY" ? $::channel : $::back_gap}]
      set x [snap_up [expr {$x + $width + $gap}] $::site_width]
    }
    set y [snap_up [expr {$y0 + $row * [snap_up [expr {$height + $::back_gap}] $::m4_pitch]}] $::m4_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $orients $column] -exact
    $inst setPlacementStatus LOCKED
  }
}

set source_macros     [find_macros {src([0-9])_m([0-9])}]
set prediction_macros [find_macros {pred([0-9])_m([0-9])}]
set gradient_macros   [find_macros {grad([0-9])_m([0-9])}]
if {[llength $source_macros] != 10 || [llength $prediction_macros] != 10
    || [llength $gradient_macros] != 4} {
  error "expected 10 source, 10 prediction and 4 gradient macros"
}

# Source array: west edge, one row per CTU slot, outer pin face east
set edge [expr {$margin + $halo}]
place_array $source_macros $edge $edge {MY R0 MY R0 MY}
lassign [macro_size [lindex $source_macros 0 2]] ram_width ram_height
set source_top [expr {[snap_up $edge $m4_pitch] + [snap_up [expr {$ram_height + $back_gap}] $m4_pitch] + $ram_height}]

# Prediction array: under the notch edge, one row per candidate, outer pin
# face west; the strip above it holds the pred_ input registers.
set strip 8.0
set array_width [expr {5 * $ram_width + 2 * $channel + 2 * $back_gap}]
set x0 [snap_down [expr {$width - $margin - $halo - $array_width - 5 * $site_width}] $site_width]
set row_pitch [snap_up [expr {$ram_height + $back_gap}] $m4_pitch]
set y0 [expr {[snap_down [expr {$notch_y - $margin - $strip - $halo - $ram_height}] $m4_pitch] - $row_pitch}]
if {$y0 < $edge} {
  error "prediction array does not fit under the notch edge"
}
place_array $prediction_macros $x0 $y0 {R0 MY R0 MY R0}

# Gradient map: west edge above the source pins, pin faces in one channel
set gradient_y [expr {$source_top + $halo + 24.0}]
place_array $gradient_macros $edge $gradient_y {MY R0}
lassign [macro_size [lindex $gradient_macros 0 2]] grad_width grad_height
set gradient_top [expr {[snap_up $gradient_y $m4_pitch] + [snap_up [expr {$grad_height + $back_gap}] $m4_pitch] + $grad_height}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The placer's edge regions do not follow an L outline, so each group is
# spread over its span here, in bus order and on the layer's tracks.
set pin_depth 0.4
proc place_group {patterns side low high} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set layer [expr {$side eq "west" ? "M4" : "M5"}]
  set offset 0.012
  set pitch 0.048
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $low and $high on the $side edge"
  }
  set index 0
  foreach name $names {
    set centre [expr {$low + ($index + 0.5) * $step}]
    set centre [expr {$offset + round(($centre - $offset) / $pitch) * $pitch}]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -pin_size [list $::pin_depth 0.024] \
                -location [list [expr {$::pin_depth / 2}] $centre] }
      south { place_pin -pin_name $name -layer $layer -pin_size [list 0.024 $::pin_depth] \
                -location [list $centre [expr {$::pin_depth / 2}]] }
      notch { place_pin -pin_name $name -layer $layer -pin_size [list 0.024 $::pin_depth] \
                -location [list $centre [expr {$::notch_y - $::pin_depth / 2}]] }
    }
    incr index
  }
  return [llength $names]
}

# West: source pins and the core clock between the source array and the
# gradient map, the rest above the gradient map.
set west_low  [expr {$source_top + $halo}]
set west_high [expr {$gradient_top + $halo}]
set placed 0
incr placed [place_group {src_* clk_core rst_core_n} west $west_low [expr {$gradient_y - $halo}]]
incr placed [place_group {cu_* ring_* scan_* test_* clk_ring rst_ring_n} west $west_high [expr {$height - $margin}]]

# Notch edge: predictions. South: results, under the refine lanes.
incr placed [place_group {pred_*} notch [expr {$notch_x + $margin}] [expr {$width - $margin}]]
set south_low [expr {$edge + $array_width + $halo}]
incr placed [place_group {res_*} south $south_low [expr {$notch_x - $margin}]]
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports belong to no edge group"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# One tie cell per load, so that none is pulled across the block.
repair_tie_fanout -separation 1 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 1 [lindex $tie_hi 0]/[lindex $tie_hi 1]

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/floorplan.txt w]
puts $handle [format "%-24s %10.3f" "cell_area_scan_um2" $cell_area]
puts $handle [format "%-24s %10.3f" "macro_area_um2" $macro_area]
puts $handle [format "%-24s %10.3f" "width_um" $width]
puts $handle [format "%-24s %10.3f" "height_um" $height]
puts $handle [format "%-24s %10.3f" "notch_x_um" $notch_x]
puts $handle [format "%-24s %10.3f" "notch_y_um" $notch_y]
puts $handle [format "%-24s %10.3f" "die_area_um2" [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]
puts $handle [format "%-24s %10.3f" "core_area_um2" $core_area]
puts $handle [format "%-24s %10.4f" "utilization" [expr {($cell_area + $macro_area) / $core_area}]]
close $handle

save_stage 2_1_floorplan
