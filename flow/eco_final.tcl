# =============================================================================
# eco_final.tcl : final database, DEF and netlist of the ECO
# =============================================================================

source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/6_1_edit.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc fail {message} {
  puts "FAIL eco_final: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

# The edited database keeps every other wire as release 1.1 has it, so only
# the changed nets are rebuilt, from the routes of the scratch session.
set encoder [odb::dbWireEncoder]
set net ""
set wired 0
proc finish_wire {} {
  if {$::net ne ""} {
    odb::dbWireEncoder_end $::encoder
    incr ::wired
  }
}
set handle [open $flow_dir/6_3_routes.txt r]
foreach line [split [read $handle] \n] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    net {
      finish_wire
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        fail "no net [lindex $fields 1] in the edited database"
      }
      if {[$net getWire] ne "NULL"} {
        fail "net [lindex $fields 1] has wires before the change is put in"
      }
      odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
    }
    path {
      set layer [$tech findLayer [lindex $fields 1]]
      if {$layer eq "NULL"} {
        fail "no layer [lindex $fields 1]"
      }
      odb::dbWireEncoder_newPath $encoder $layer ROUTED
    }
    point {
      odb::dbWireEncoder_addPoint $encoder {*}[lrange $fields 1 end]
    }
    via {
      set via [$tech findVia [lindex $fields 1]]
      if {$via ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } else {
        set via [$block findVia [lindex $fields 1]]
        if {$via eq "NULL"} {
          fail "no via [lindex $fields 1]"
        }
        odb::dbWireEncoder_addVia $encoder $via
      }
    }
    rect {
      odb::dbWireEncoder_addRect $encoder {*}[lrange $fields 1 end]
    }
    "" - "#" {
    }
    default {
      if {![string match #* [lindex $fields 0]]} {
        fail "unread line: $line"
      }
    }
  }
}
close $handle
finish_wire
puts "eco_final: $wired changed nets wired"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

save_stage 6_final
write_def $flow_dir/6_final.def

set fill_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill_cells [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fill_cells] $flow_dir/6_final.v

# Every net outside the change, every cell and the supply wiring must equal
# release 1.1 in the written DEF.
set base_def [file rootname [env_or ECO_BASE build/flow/6_final.odb]].def
if {[catch {exec python3 [file dirname [info script]]/eco_check.py $base_def $flow_dir/6_final.def} output]} {
  puts $output
  file delete $flow_dir/6_final.odb
  exit 1
}
puts $output
