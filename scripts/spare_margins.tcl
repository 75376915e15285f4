# Output slew and load of the spare cells that a metal-only change connects,
# at one corner, on sign-off's parasitics of the final layout

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not in the environment"
  }
  return $::env($name)
}

if {[catch {
  set corner [setting MARGIN_CORNER]
  set library [file join [setting CELL_LIB_DIR] "sky130_fd_sc_hd__$corner.lib"]
  foreach file [list $library [setting MARGIN_DEF] [setting MARGIN_SPEF] [setting MARGIN_USED] [setting FUNC_SDC]] {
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

  # layout, this corner's Liberty and sign-off's parasitics
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_liberty $library
  foreach lib [setting MACRO_LIBS] {
    read_liberty $lib
  }
  read_def [setting MARGIN_DEF]
  read_spef [setting MARGIN_SPEF]

  # func constraints as sign-off reads them, with the tree built
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  source [setting FUNC_SDC]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # spare outputs named by the connection file
  set used [open [setting MARGIN_USED]]
  set names {}
  while {[gets $used line] >= 0} {
    if {[regexp {^connect (spare_\S+) (X|Y|Q) } $line -> instance pin]} {
      lappend names $instance/$pin
    }
  }
  close $used
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error "no spare output in [setting MARGIN_USED]"
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name in the layout"
    }
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
      error "no capacitance for [get_full_name $net]"
    }
    puts [format "SPARE %s %s slew %.4f load %.2f" $corner $name $slew [expr {1000.0 * $high}]]
  }
} message]} {
  puts "FAIL session: $message"
  exit 1
}
puts "MARGINS DONE $corner"
exit 0
