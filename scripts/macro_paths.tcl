# =============================================================================
# macro_paths.tcl : slack of the SRAM macro paths at one corner
# =============================================================================

source [file dirname [info script]]/../flow/common.tcl

set threads  [env_or MACRO_THREADS 4]
set corner   [env_or MACRO_CORNER TT]
set out_dir  [env_or MACRO_PATHS_DIR build/macro_paths]
set kit_dir  $out_dir/kit
set database [env_or FLOW_DB $flow_dir/6_final.odb]
set report   [env_or MACRO_REPORT $out_dir/macro_paths_[string tolower $corner].rpt]
set modes    [env_or MACRO_MODES "func shift mbist"]

# A FLOW_SPEF set but empty times the database on wires estimated from
# placement, for the stages before extraction. Before the clock tree,
# MACRO_CLOCKS=ideal keeps the clocks ideal.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) eq ""} {
  set spef ""
} else {
  set spef [env_or FLOW_SPEF [file rootname $database].spef]
}
set clocks [env_or MACRO_CLOCKS propagated]

proc fail {message} {
  puts "FAIL macro_paths: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "no corner $corner, one of SS, TT and FF"
}
if {$clocks ni {propagated ideal}} {
  fail "MACRO_CLOCKS $clocks, either propagated or ideal"
}
if {![file exists $database]} {
  fail "no database $database"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics $spef"
}
foreach mode $modes {
  if {![file exists constraints/$mode.sdc]} {
    fail "no constraints constraints/$mode.sdc"
  }
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# One corner a session, because OpenSTA mixes corners once several are loaded.
# The fakeram7 macros keep their typical view at every corner.
if {[catch {
  source $platform/liberty_suppressions.tcl
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] [macro_libs]] {
    read_liberty $lib
  }
  set_thread_count $threads
  read_db $database
  source $platform/setRC.tcl
  set_layers
} message]} {
  fail "cannot read the session: $message"
}

# Macros and their inputs
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    dict set macro_names [get_full_name [get_cells [$inst getName]]] [[$inst getMaster] getName]
  }
}
if {[dict size $macro_names] == 0} {
  fail "no fakeram7 macro in $database"
}
set macros [get_cells [dict keys $macro_names]]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend macro_inputs $pin
  }
}
puts "database $database, corner $corner, [dict size $macro_names] macros, [llength $macro_inputs] macro inputs"

proc read_parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The modes are read one after the other into the same session. Each SDC
# sets the clocks, budgets and exceptions afresh, but a case analysis stays
# until it is unset, so the objects of every set_case_analysis are recorded
# and unset before the next mode is read.
set case_objects {}
proc record_case {command operation} {
  lappend ::case_objects [lindex $command end]
}
trace add execution set_case_analysis enter record_case

# The port budgets follow the propagated clock, and the SDC's loads are
# timed right only once the parasitics are read again after it.
proc read_mode {mode} {
  foreach objects $::case_objects {
    unset_case_analysis $objects
  }
  set ::case_objects {}
  if {$::clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  foreach pass {1 2} {
    if {[catch {read_sdc constraints/$mode.sdc} message]} {
      fail "cannot read constraints/$mode.sdc: $message"
    }
    if {[catch read_parasitics message]} {
      fail "cannot read the parasitics [expr {$::spef eq {} ? {estimate} : $::spef}]: $message"
    }
  }
}

# A SPEF of another database reads with warnings alone, and its missing nets
# would be timed as bare pins, so every net on a macro pin must be annotated.
proc unannotated_macro_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [lrange [split $text \n] 1 end] {
    if {[string trim $line] ne "" && ![string match Found* [string trim $line]]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set nets [get_nets -of_objects [get_pins -of_objects $::macros]]
  set missing {}
  foreach driver [get_pins -of_objects $nets -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend missing [get_full_name $driver]
    }
  }
  return $missing
}

proc is_macro_pin {pin} {
  dict exists $::macro_names [get_full_name [$pin instance]]
}

# Path searches
proc path_text {path_end} {
  set from [get_full_name [get_property $path_end startpoint]]
  set to   [get_full_name [get_property $path_end endpoint]]
  return "$from to $to"
}

# Worst path ending at a macro input or starting at a macro. The path end is
# read at once, because the next search frees it.
proc worst_macro_path {kind side} {
  if {$kind eq "into"} {
    set paths [find_timing_paths -to $::macro_inputs -path_delay $side -sort_by_slack]
  } else {
    set paths [find_timing_paths -from $::macros -path_delay $side -sort_by_slack]
  }
  if {![llength $paths]} {
    return {}
  }
  set path_end [lindex $paths 0]
  set start    [get_property $path_end startpoint]
  set found    [list [get_property $path_end slack] [path_text $path_end] [sta::time_sta_ui [$path_end margin]]]

  # Clock-to-output of the macro's own view, before the derate
  set arc ""
  if {$kind eq "out"} {
    set clock_pin [get_pins [get_full_name [$start instance]]/clk]
    set arc [get_property [get_timing_edges -from $clock_pin -to $start] delay_${side}_rise]
  }
  lappend found $arc
}

# Worst path that neither ends at a macro input nor starts at a macro
proc worst_other_path {side} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {![is_macro_pin [get_property $path_end startpoint]]
        && ![is_macro_pin [get_property $path_end endpoint]]} {
      return [list [get_property $path_end slack] [path_text $path_end]]
    }
  }
  return {}
}

proc path_report {kind side} {
  if {$kind eq "into"} {
    set selection [list -to $::macro_inputs]
  } else {
    set selection [list -from $::macros]
  }
  with_output_to_variable text [list report_checks {*}$selection -path_delay $side \
                                  -sort_by_slack -fields {slew cap fanout} -digits 1]
  return [string trim $text]
}

# ------------------------------------------------------------------------------
# Slack by mode
# ------------------------------------------------------------------------------

set tag      [string tolower $corner]
set failures {}
set figures  {}
set liberty  {}
set worst    [dict create]
foreach mode $modes {
  read_mode $mode
  if {$mode eq [lindex $modes 0]} {
    set missing [unannotated_macro_drivers]
    if {[llength $missing]} {
      lappend failures "[llength $missing] nets on macro pins without parasitics, driven by [lrange $missing 0 4]"
    }
  }
  foreach kind {into out} {
    foreach {check side} {setup max hold min} {
      set name macro_${kind}_${check}_${mode}_${tag}_ps
      set found [worst_macro_path $kind $side]
      if {![llength $found]} {
        lappend failures "no constrained $kind $check path in $mode at $corner"
        lappend figures $name -
        continue
      }
      lassign $found slack text margin arc
      lappend figures $name $slack
      puts [format "worst %-4s %-5s %-5s %8.1f ps  %s" $kind $check $mode $slack $text]
      if {$slack < 0} {
        lappend failures [format "%s %s %s %s %.1f ps, %s" $kind $check $mode $corner $slack $text]
      }
      if {$mode eq "func" && $kind eq "into"} {
        dict set liberty macro_${check}_time_${tag}_ps $margin
      }
      if {$mode eq "func" && $kind eq "out" && $side eq "max"} {
        dict set liberty macro_clk_to_out_${tag}_ps $arc
      }
      if {![dict exists $worst $kind,$check] || $slack < [lindex [dict get $worst $kind,$check] 0]} {
        dict set worst $kind,$check [list $slack $mode [path_report $kind $side]]
      }
    }
  }
  foreach {check side} {setup max hold min} {
    set found [worst_other_path $side]
    if {[llength $found]} {
      lassign $found slack text
      lappend figures other_${check}_${mode}_${tag}_ps $slack
      puts [format "worst %-10s %-5s %8.1f ps  %s" "other $check" $mode $slack $text]
    } else {
      lappend figures other_${check}_${mode}_${tag}_ps -
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Macro paths at $corner, database $database"
puts $handle "parasitics: [expr {$spef eq {} ? {estimated from placement} : $spef}], clocks $clocks"
foreach {check title} {setup "Setup" hold "Hold"} {
  foreach {kind words} {into "into the macros" out "out of the macros"} {
    if {![dict exists $worst $kind,$check]} {
      continue
    }
    lassign [dict get $worst $kind,$check] slack mode text
    puts $handle "\n$title, $words, worst mode $mode"
    puts $handle $text
  }
}
close $handle

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts "parasitics: [expr {$spef eq {} ? {estimated from placement} : $spef}], clocks $clocks"
puts "report: $report"
foreach {name value} [concat $figures $liberty] {
  if {[string is double -strict $value]} {
    puts [format "FIGURE %-32s %8.1f" $name $value]
  } else {
    puts [format "FIGURE %-32s %8s" $name $value]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL macro_paths: $failure"
  }
  exit 1
}
puts "PASS macro_paths: every macro path meets setup and hold at $corner in [join $modes {, }]"
