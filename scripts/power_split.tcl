# Power of pcc on sign-off's workload, by clock domain and SRAM macro

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not in the environment"
  }
  return $::env($name)
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Sign-off writes | as the divider of a SPEF whose flat names hold a slash,
# so the divider is taken from the file.
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

if {[catch {
  set step [setting POWER_STEP]
  set folder [setting POWER_DIR]
  set_thread_count 4

  # The placed database is of a newer schema than this timer reads, so the
  # placement sessions after the first take its DEF with the LEFs.
  if {[info exists ::env(POWER_LEFS)]} {
    set layout [concat [setting POWER_LEFS] [setting POWER_DEF]]
  } else {
    set layout [setting POWER_ODB]
  }
  foreach file [concat [setting POWER_LIBS] $layout] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  foreach lib [setting POWER_LIBS] {
    read_liberty $lib
  }
  if {[info exists ::env(POWER_LEFS)]} {
    foreach lef [setting POWER_LEFS] {
      read_lef $lef
    }
    read_def [setting POWER_DEF]
  } else {
    read_db $layout
  }

  if {$step eq "domains"} {
    # The constraints give the clocks. The tree is not needed to find which
    # clock reaches a pin, so it is taken as ideal here.
    set ::clock_tree_built 0
    foreach {name value} [list SIGNOFF_MODE [setting POWER_MODE] SIGNOFF_CORNER [setting POWER_CORNER] SIGNOFF_ROLE typical] {
      set ::$name $value
      set ::env($name) $value
    }
    source [setting POWER_SDC]

    # smp passes through both divider gates, so a register that also sees
    # sym or upd belongs to that clock.
    set order {sym upd ring smp}
    set group [dict create]
    set object [dict create]

    # clock network: every cell whose output carries a clock
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
      set names [lmap clock [get_property $pin clocks] {get_name $clock}]
      foreach clock $order {
        if {$clock in $names && ![dict exists $group [plain [$pin instance]]]} {
          dict set group [plain [$pin instance]] [list clock $clock]
        }
      }
    }

    # registers and SRAM macros by the clock at their clock pins
    foreach clock $order {
      foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [plain $cell]
        if {![dict exists $group $name]} {
          dict set group $name [list [expr {[get_property $cell is_macro] ? "macro" : "register"}] $clock]
          dict set object $name $cell
        }
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set name [plain $cell]
      set clocks {}
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
      }
      set domain ""
      foreach clock $order {
        if {$clock in $clocks} {
          set domain $clock
          break
        }
      }
      if {$domain eq ""} {
        error "SRAM $name sees no clock"
      }
      dict set group $name [list macro $domain]
      dict set object $name $cell
    }

    # Logic in the fan-in of each domain's register and macro inputs. A cell
    # that feeds more than one domain is counted as shared.
    set cone [dict create]
    foreach clock $order {
      set pins {}
      dict for {name entry} $group {
        lassign $entry kind domain
        if {$domain eq $clock && $kind in {register macro}} {
          foreach pin [get_pins -of_objects [dict get $object $name] -filter {direction == input}] {
            if {![get_property $pin is_register_clock]} {
              lappend pins $pin
            }
          }
        }
      }
      # Input ports in the cone come back as the top cell, which has no name.
      foreach cell [get_fanin -to $pins -flat -only_cells] {
        set name [plain $cell]
        if {$name ne "" && ![dict exists $group $name]} {
          dict lappend cone $name $clock
        }
      }
    }
    dict for {name clocks} $cone {
      set clocks [lsort -unique $clocks]
      dict set group $name [list logic [expr {[llength $clocks] == 1 ? $clocks : "shared"}]]
    }

    set table [open [file join $folder domains.tsv] w]
    puts $table "instance\tkind\tdomain"
    dict for {name entry} $group {
      puts $table [join [list $name {*}$entry] \t]
    }
    close $table
    puts "DOMAINS [dict size $group] instances grouped"

    # clock sources, the roots of the tree levels
    set table [open [file join $folder clocks.tsv] w]
    puts $table "clock\tsource"
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        puts $table "[get_name $clock]\t[plain $source]"
      }
    }
    close $table

    # every signal connection, for the tree levels and the logic groups
    set table [open [file join $folder nets.tsv] w]
    puts $table "net\tinstance\tpin\tdirection"
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [string map {\\ {}} [$net getName]]
      foreach bterm [$net getBTerms] {
        puts $table "$name\t\t[string map {\\ {}} [$bterm getName]]\t[$bterm getIoType]"
      }
      foreach iterm [$net getITerms] {
        set inst [string map {\\ {}} [[$iterm getInst] getName]]
        puts $table "$name\t$inst\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
      }
      incr count
    }
    close $table
    puts "NETS $count signal nets written"
  } elseif {$step eq "parasitics"} {
    # Placement estimates as the place stage makes them, on its own
    # database. The estimate needs the clocks, which the power session must
    # not have, so it goes to a SPEF, and the layout to a DEF, for the later
    # sessions.
    read_sdc [setting POWER_SDC]
    source [setting POWER_SETRC]
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
      -clock met3-[setting MAX_ROUTING_LAYER]
    estimate_parasitics -placement -spef_file [setting POWER_SPEF]
    write_def [setting POWER_DEF]
  } elseif {$step eq "power"} {
    # As in sign-off's power session, the ports' drivers and loads are the
    # only constraints, and every activity comes from the workload.
    read_parasitics [setting POWER_SPEF]
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source [setting POWER_PORTS_SDC]

    # The activity file fills an array in sign-off's namespace.
    namespace eval ::so {}
    source [setting POWER_ACTIVITY]
    if {[array size ::so::activity] == 0} {
      error "[setting POWER_ACTIVITY] holds no activity"
    }

    set table [open [file join $folder instances.tsv] w]
    set left [open [file join $folder unannotated.txt] w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set total 0.0
    set pins 0
    set unannotated 0
    foreach inst [sta::network_leaf_instances] {
      set watts [sta::instance_power $inst [sta::cmd_scene]]
      puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$watts] \t]
      set total [expr {$total + [lindex $watts 3]}]

      # pins whose activity the timer made up, as sign-off counts them
      if {[$inst liberty_cell] eq "NULL"} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
          continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
          puts $left [plain $pin]
          incr unannotated
        }
      }
    }
    close $table
    close $left
    puts [format "POWER total %.6f mW" [expr {$total * 1e3}]]
    puts "PINS $pins connected, $unannotated without activity from the workload"

    # workload activity of pins and ports that this netlist lacks
    foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists ::so::activity($name)]} {
        set found($name) 1
      }
    }
    set table [open [file join $folder dropped.txt] w]
    set dropped 0
    foreach name [lsort [array names ::so::activity]] {
      if {![info exists found($name)]} {
        puts $table $name
        incr dropped
      }
    }
    close $table
    puts "ACTIVITY [array size ::so::activity] pins and ports, $dropped not in this netlist"
    report_power -digits 6
  } else {
    error "POWER_STEP is domains, parasitics or power, not $step"
  }
} message]} {
  puts "FAIL session: $message"
  exit 1
}
puts "POWER DONE $step"
exit 0
