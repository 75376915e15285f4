# Timing of pcc in one mode at one corner, on the final layout

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not in the environment"
  }
  return $::env($name)
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc end_row {end} {
  list [plain [get_property $end endpoint]] [plain [get_property $end startpoint]] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [get_property $end slack]
}

if {[catch {
  set mode [setting TIMING_MODE]
  set corner [setting TIMING_CORNER]
  set stem [file join [setting TIMING_DIR] ${mode}_$corner]
  set sdc [setting TIMING_SDC]
  set library [file join [setting CELL_LIB_DIR] "sky130_fd_sc_hd__$corner.lib"]
  foreach file [list $library [setting TIMING_DEF] $sdc [setting TIMING_RC_RULES] [setting TIMING_VIA_LEF]] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  switch -glob $corner {
    ss_* { set role slow }
    tt_* { set role typical }
    ff_* { set role fast }
    default { error "corner $corner is neither ss, tt nor ff" }
  }
  set_thread_count 4

  # layout and this corner's Liberty alone
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_liberty $library
  foreach lib [setting MACRO_LIBS] {
    read_liberty $lib
  }
  read_def [setting TIMING_DEF]

  # The platform's technology LEF gives the cuts no resistance. Sign-off
  # takes them from the kit's nominal LEF, and so do we.
  set via_lef [open [setting TIMING_VIA_LEF]]
  set layer ""
  set cuts {}
  while {[gets $via_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $via_lef
  if {[dict size $cuts] == 0} {
    error "no cut resistance in [setting TIMING_VIA_LEF]"
  }
  dict for {layer ohms} $cuts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "cut layer $layer is not in the technology"
    }
    $tech_layer setResistance $ohms
  }
  puts "CUTS $cuts"

  # parasitics
  extract_parasitics -ext_model_file [setting TIMING_RC_RULES]
  write_spef $stem.spef
  read_spef $stem.spef

  # constraints, with sign-off's mode variables and the tree built
  # The mode func_plain reads the func constraints as an integrator does,
  # without those variables, so scan_en is free there.
  set ::clock_tree_built 1
  if {$mode ne "func_plain"} {
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
      set ::$name $value
      set ::env($name) $value
    }
  }
  if {[catch {source $sdc} message]} {
    set line ?
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    error "$sdc:$line: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A load set by the SDC reaches the nets' reduced models only after the
  # parasitics are read again.
  read_spef $stem.spef
  file delete $stem.spef
  write_sdc -digits 4 $stem.sdc

  # every clock on its pin or port, reaching registers
  foreach name {smp sym upd ring} {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      error "the constraints define no clock $name"
    }
    if {[llength [$clock sources]] == 0} {
      error "clock $name has no source pin"
    }
    set count [llength [all_registers -rise_clock $clock]]
    if {$count == 0} {
      error "clock $name reaches no register"
    }
    puts "CLOCK $name period [format %.3f [get_property $clock period]] sources [plain [lindex [$clock sources] 0]] registers $count"
  }

  # slack, worst path and endpoint lists
  set list [open ${stem}_endpoints.tsv w]
  puts $list "check\tlist\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock\tslack_ns"
  foreach side {max min} check {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "no $check path is timed"
    }
    # A search frees the path ends of the one before, so keep values only.
    lassign [end_row $worst] end start launch capture worst_slack
    puts [format "WORST %s %s %s slack %.4f start %s end %s launch %s capture %s" \
      $mode $corner $check $worst_slack $start $end $launch $capture]

    # failing endpoints, each with its worst path
    set failing [dict create]
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack] {
      set row [end_row $end]
      set slack [lindex $row 4]
      set name [lindex $row 0]
      if {$slack < 0 && (![dict exists $failing $name] || $slack < [lindex [dict get $failing $name] 4])} {
        dict set failing $name $row
      }
    }
    set tns 0.0
    foreach name [dict keys $failing] {
      set tns [expr {$tns + [lindex [dict get $failing $name] 4]}]
    }
    puts [format "SLACK %s %s %s wns %.4f tns %.4f failing %d" \
      $mode $corner $check $worst_slack $tns [dict size $failing]]
    foreach row [lsort -real -index 4 [dict values $failing]] {
      puts $list [join [list $check failing {*}[lrange $row 0 3] [format %.4f [lindex $row 4]]] \t]
    }

    # the worst 20 endpoints, whatever their slack
    set seen [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      set row [end_row $end]
      set name [lindex $row 0]
      if {![dict exists $seen $name] || [lindex $row 4] < [lindex [dict get $seen $name] 4]} {
        dict set seen $name $row
      }
    }
    foreach row [lrange [lsort -real -index 4 [dict values $seen]] 0 19] {
      puts $list [join [list $check worst20 {*}[lrange $row 0 3] [format %.4f [lindex $row 4]]] \t]
    }

    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 3 > $stem.$check.rpt
  }
  close $list

  # the timer's own figures, for comparison
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -max -digits 4
  report_tns -min -digits 4
} message]} {
  puts "FAIL session: $message"
  if {[info exists stem]} {
    file delete $stem.spef
  }
  exit 1
}
puts "TIMING DONE $mode $corner"
exit 0
