# =============================================================================
# common.tcl : ASAP7 platform paths and flow settings
# =============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design      gpm_preselector
set flow_dir    [env_or FLOW_DIR build/flow]
set platform    [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set kit_dir     $flow_dir/kit
set threads     [env_or FLOW_THREADS 8]

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

# The first threshold voltage gives the flops, clock buffers and taps.
set vt_list     [env_or FLOW_VT_LIST "LVT RVT SLVT"]
set vt_main     [string map {VT ""} [lindex $vt_list 0]]
set macros      {fakeram7_256x32 fakeram7_128x64}

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
set macro_lefs  {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
}

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_$vt_main
set tie_hi      [list TIEHIx1_ASAP7_75t_$vt_main H]
set tie_lo      [list TIELOx1_ASAP7_75t_$vt_main L]
set flop_cell   DFFHQNx1_ASAP7_75t_$vt_main
set scan_cell   SDFHx1_ASAP7_75t_$vt_main
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

# The kit ships most views gzipped, and ABC reads only plain Liberty, so each
# view is unpacked once into the build folder.
proc kit_lib {path} {
  set name [file tail [file rootname $path]]
  if {[file extension $path] ne ".gz"} {
    set name [file tail $path]
  }
  set copy $::kit_dir/$name
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir $::kit_dir
  set in [open $path rb]
  set text [read $in]
  close $in
  if {[file extension $path] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  set temp $copy.[pid]
  set out [open $temp wb]
  puts -nonewline $out $text
  close $out
  file rename -force $temp $copy
  return $copy
}

proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_list {
    set tag $vt
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      set file $::platform/lib/NLDM/asap7sc7p5t_[format $group $tag $corner]
      lappend libs [kit_lib $file]
    }
  }
  return $libs
}

# fakeram7 ships one typical view, used at every corner with the SDC's derate.
proc macro_libs {} {
  set libs {}
  foreach macro $::macros {
    lappend libs [kit_lib $::platform/lib/NLDM/$macro.lib]
  }
  return $libs
}

set slow_corner SS
set fast_corner FF

# ------------------------------------------------------------------------------
# OpenROAD session
# ------------------------------------------------------------------------------

proc read_platform {} {
  source $::platform/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $::slow_corner] [macro_libs]] {
    read_liberty $lib
  }
  set_thread_count $::threads
}

proc read_stage {name} {
  read_platform
  read_db $::flow_dir/$name.odb
}

proc read_constraints {} {
  source $::platform/setRC.tcl
  read_sdc [env_or FLOW_SDC constraints/func.sdc]
  set_dont_use $::dont_use
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb.tmp
  file rename -force $::flow_dir/$name.odb.tmp $::flow_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Failing setup paths grouped by start and end register, bits folded, so that
# each line names one RTL path.
proc report_failing_registers {file {limit 5000}} {
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set names {}
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set name [get_full_name $point]
      regsub {/[A-Z]+$} $name "" name
      regsub {\$_.*$} $name "" name
      regsub -all {\\} $name "" name
      regsub -all {\[[0-9]+\]} $name {[*]} name
      lappend names $name
    }
    if {![dict exists $groups $names]} {
      dict set groups $names [list $slack 0]
    }
    lassign [dict get $groups $names] worst count
    dict set groups $names [list [expr {min($worst, $slack)}] [incr count]]
  }
  set rows {}
  dict for {names value} $groups {
    lappend rows [concat $value $names]
  }
  set handle [open $file w]
  puts $handle [format "%-9s %-9s %-60s %s" slack_ps endpoints startpoint endpoint]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count from to
    puts $handle [format "%-9.1f %-9d %-60s %s" $slack $count $from $to]
  }
  close $handle
}
