# Metal-only patch of pcc's final database: spare cells get new connections
set_thread_count $::env(THREADS)
read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
set base_insts [llength [$block getInsts]]

# patch file
set new_lines {}
set edit_lines {}
set patch [open $::env(METAL_PATCH)]
set number 0
while {[gets $patch line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set where "$::env(METAL_PATCH):$number"
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2} {
        error "$where: net takes one name: $line"
      }
      lappend new_lines [list $where [lindex $fields 1]]
    }
    connect {
      if {[llength $fields] != 4} {
        error "$where: connect takes an instance, a pin and a net: $line"
      }
      lappend edit_lines [list $where {*}$fields]
    }
    disconnect {
      if {[llength $fields] != 3} {
        error "$where: disconnect takes an instance and a pin: $line"
      }
      lappend edit_lines [list $where {*}$fields]
    }
    default {
      error "$where: cannot read patch line: $line"
    }
  }
}
close $patch

# Nets that gain or lose a pin, with their pin count in the base
set changed [dict create]
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
proc touch {net} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] [pin_count $net]
  }
}

# new nets
set new_nets [dict create]
foreach item $new_lines {
  lassign $item where name
  if {[$block findNet $name] ne "NULL"} {
    error "$where: net $name already stands in the base"
  }
  if {[dict exists $new_nets $name]} {
    error "$where: net $name is declared twice"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets $name 1
  dict set changed $name 0
}

proc find_pin {where name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$where: no instance $name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$where: no pin $pin on $name ([[$inst getMaster] getName])"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$where: $name/$pin is a supply pin"
  }
  return $iterm
}

# Spares and their tie nets are dont_touch in the database, which refuses
# any change of their pins (ODB-0370), so the mark is lifted for each edit.
proc unheld {iterm net command} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  uplevel 1 $command
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

# A pin leaves a base net only if the net is a spare tie net and the pin
# is a load. Anything else would change the signed-off logic.
proc release {where iterm {moved 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::new_nets $name] && !$moved} {
    if {![regexp {^spare_c\d+_(lo|hi)$} $name] || [$iterm getIoType] ne "INPUT"} {
      error "$where: $label would leave base net $name, which may only gain spare loads"
    }
  }
  touch $net
  unheld $iterm $net {$iterm disconnect}
}

# edits, in the order of the file
foreach item $edit_lines {
  set arguments [lassign $item where command name pin]
  set iterm [find_pin $where $name $pin]
  set label "$name/$pin"

  # A base cell keeps its connections, except that an input may move onto
  # a new net, which is how the patch takes over a pin of the base logic.
  set moved 0
  if {![string match spare_* $name]} {
    if {$command ne "connect" || [$iterm getIoType] ne "INPUT"
        || ![dict exists $new_nets [lindex $arguments 0]]} {
      error "$where: $name is not a spare cell, and only an input of a base cell may move, onto a new net"
    }
    set moved 1
  }
  if {$command eq "disconnect"} {
    release $where $iterm
    continue
  }

  set net_name [lindex $arguments 0]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$where: no net $net_name in the base or the patch"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    error "$where: $net_name is a [$net getSigType] net"
  }
  if {[$iterm getNet] eq $net} {
    continue
  }
  switch -- [$iterm getIoType] {
    INPUT {}
    OUTPUT {
      if {![dict exists $new_nets $net_name]} {
        error "$where: output $label may only drive a new net, not $net_name"
      }
    }
    default {
      error "$where: $label is an [$iterm getIoType] pin"
    }
  }
  release $where $iterm $moved
  touch $net
  unheld $iterm $net {$iterm connect $net}
}

# drivers and loads of every changed net
set problems {}
dict for {name _} $changed {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1} {
    lappend problems "net $name has [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {[dict exists $new_nets $name]} {
    if {[llength $drivers] == 0} {
      lappend problems "new net $name has no driver"
    }
    if {$loads == 0} {
      lappend problems "new net $name has no load"
    }
  }
}

# every spare input still driven
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      lappend problems "spare input [$inst getName]/[[$iterm getMTerm] getName] is left floating"
    }
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "Metal patch: $problem"
  }
  error "the patch leaves [llength $problems] connection problems"
}
if {[llength [$block getInsts]] != $base_insts} {
  error "the patch changed the cell count from $base_insts to [llength [$block getInsts]]"
}

# Base wires on li1 and met1 over a spare pin of the patch shut the router
# out of that pin (DRT-0073), so the nets that own them lose their wires
# and are routed again with the patch. Their connections stay as they are.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(0.5 * $dbu)}]
set cell [expr {5 * $dbu}]
set pin_boxes [dict create]
dict for {name _} $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $cell}]} {$x <= [lindex $area 2] / $cell} {incr x} {
      for {set y [expr {[lindex $area 1] / $cell}]} {$y <= [lindex $area 3] / $cell} {incr y} {
        dict lappend pin_boxes "$x $y" $area
      }
    }
  }
}
set low_layers {}
foreach layer_name {li1 met1} {
  lappend low_layers [[ord::get_db_tech] findLayer $layer_name]
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  set blocking 0
  while {!$blocking && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer ni $low_layers} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set x [expr {$x0 / $cell}]} {!$blocking && $x <= $x1 / $cell} {incr x} {
      for {set y [expr {$y0 / $cell}]} {!$blocking && $y <= $y1 / $cell} {incr y} {
        if {![dict exists $pin_boxes "$x $y"]} {
          continue
        }
        foreach area [dict get $pin_boxes "$x $y"] {
          lassign $area ax0 ay0 ax1 ay1
          if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
            set blocking 1
            break
          }
        }
      }
    }
  }
  if {$blocking} {
    touch $net
    incr freed
  }
}
puts "Metal patch: $freed base nets with wires over the patch's spare pins are routed again"

# Wires of the changed nets go. They are routed again by the route step.
set listing [open $::env(METAL_NETS) w]
dict for {name before} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set after [pin_count $net]
  puts $listing "$name $before $after"
  puts [format "Metal patch: %-40s %4d -> %4d pins%s" $name $before $after \
    [expr {[dict exists $new_nets $name] ? ", new" : ""}]]
}
close $listing
puts "Metal patch: [dict size $changed] nets changed, [dict size $new_nets] of them new, $base_insts cells as in the base"

write_def $::env(METAL_PATCHED_DEF)
