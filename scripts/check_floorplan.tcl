# Floorplan and scan check of a placed or routed pcc DEF against the floorplan targets
# and the flow's settings. Run in openroad with the flow's settings in the
# environment (make exports them) and the DEF in CHECK_DEF.

# targets
set target_die {0 0 2414.08 2108.00}
set target_core {10.12 10.88 2403.96 2097.12}
set target_utilization 58.0
set utilization_margin 1.5
set target_channel 60.0
set routing_layers {met1 met2 met3 met4}
set pin_edges {
  west  {sample_* residual_* smp_clk smp_rst_n}
  north {symbol_*}
  south {ring_* test_mode scan_en scan_in* scan_out*}
}
set macro_orientations {
  {u_history.ram\[[0-3]\]*} MY
  {u_history.ram\[[4-7]\]*} R0
  {u_tap_update.ram_*} R0
}
set scan_chains 8
set chain_tolerance 3
set port_domains [dict create {scan_in[7]} ring]

set failures {}
proc report {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    lappend failures $item
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow setting $name is not in the environment"
  }
  return $::env($name)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The instance and output pin that drive a net, passing buffers and
# inverters; a port gives {port NAME}.
proc driver_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
        break
      }
    }
    if {$source eq ""} {
      return [list none ""]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} $master]} {
      return [list pin $source]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list pin $source]
    }
    set net [$input getNet]
  }
  return [list none ""]
}

# The clock tree of a flop or latch: smp or ring from their ports, sym and
# upd from their divider gates, the symbol map's sym from its own gate.
set gate_trees {u_clocks.u_sym_gate.u_cell sym u_clocks.u_upd_gate.u_cell upd u_clocks.u_map_gate.u_cell sym}
proc clock_tree {inst pin_name} {
  global gate_trees
  set pin [$inst findITerm $pin_name]
  for {set depth 0} {$depth < 16 && $pin ne "NULL"} {incr depth} {
    lassign [driver_of [$pin getNet]] kind source
    if {$kind eq "port"} {
      return [expr {[dict exists {smp_clk smp ring_clk ring} $source] ? [dict get {smp_clk smp ring_clk ring} $source] : "none"}]
    }
    if {$kind ne "pin"} {
      return none
    }
    set name [string map {\\ {}} [[$source getInst] getName]]
    if {[dict exists $gate_trees $name]} {
      return [dict get $gate_trees $name]
    }
    set pin [[$source getInst] findITerm CLK]
  }
  return none
}

# ring for flops on the ring_clk tree, smp for smp_clk and its gates
proc clock_domain {tree} {
  return [expr {$tree in {smp sym upd} ? "smp" : $tree}]
}

if {[catch {
  set def_file [setting CHECK_DEF]
  if {![file exists $def_file]} {
    error "no DEF at $def_file"
  }

  # layout
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # outline, fixed at RTL freeze
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set outline_ok 1
  foreach value [concat $die_box $core_box] wanted [concat $target_die $target_core] {
    if {abs($value - $wanted) > 0.001} {
      set outline_ok 0
    }
  }
  report outline $outline_ok [format "die %s, core %s (target die %s, core %s)" \
    [join $die_box { }] [join $core_box { }] [join $target_die { }] [join $target_core { }]]

  # Utilization at the floorplan: synthesized cells and macros over the core.
  set netlist_area 0.0
  set netlist [open [setting NETLIST]]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "the netlist's cell $name has no LEF"
      }
      set netlist_area [expr {$netlist_area + [area_of $master]}]
    }
  }
  close $netlist
  set utilization [expr {100.0 * $netlist_area / $core_area}]
  report utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f%% of a %.0f x %.0f um core (target %.0f%%)" $utilization \
      [microns [$core dx]] [microns [$core dy]] $target_utilization]

  # Used macro faces: those that hold a signal pin, as placed.
  set faces_of {}
  foreach inst $macros {
    set box [$inst getBBox]
    set faces {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set gaps [dict create \
        west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      set face [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      if {$face ni $faces} {
        lappend faces $face
      }
    }
    dict set faces_of [$inst getName] $faces
  }

  # Channels: the free distance from every used face to the core edge or to
  # the next macro across it.
  set setting_channel [setting MACRO_CHANNEL]
  report channel_setting [expr {$setting_channel >= $target_channel}] \
    "MACRO_CHANNEL is $setting_channel um (target $target_channel um)"
  set narrow {}
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set uncovered {}
  set reach [expr {round($target_channel * [$block getDbUnitsPerMicron])}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach face [dict get $faces_of $name] {
      switch $face {
        west  { set gap [expr {[$box xMin] - [$core xMin]}] }
        east  { set gap [expr {[$core xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
      }
      foreach other $macros {
        if {$other eq $inst} {
          continue
        }
        set near [$other getBBox]
        set across_y [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
        set across_x [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
        if {$face eq "west" && $across_y && [$near xMax] <= [$box xMin]} {
          set gap [expr {min($gap, [$box xMin] - [$near xMax])}]
        } elseif {$face eq "east" && $across_y && [$near xMin] >= [$box xMax]} {
          set gap [expr {min($gap, [$near xMin] - [$box xMax])}]
        } elseif {$face eq "south" && $across_x && [$near yMax] <= [$box yMin]} {
          set gap [expr {min($gap, [$box yMin] - [$near yMax])}]
        } elseif {$face eq "north" && $across_x && [$near yMin] >= [$box yMax]} {
          set gap [expr {min($gap, [$near yMin] - [$box yMax])}]
        }
      }
      if {[microns $gap] < $target_channel - 0.001} {
        lappend narrow [format "%s %s %.2f um" $name $face [microns $gap]]
      }

      # keep-out: one placement blockage covers the channel strip
      switch $face {
        west  { set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
        south { set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
        north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
      }
      lassign $strip lx ly ux uy
      set lx [expr {max($lx, [$core xMin])}]
      set ly [expr {max($ly, [$core yMin])}]
      set ux [expr {min($ux, [$core xMax])}]
      set uy [expr {min($uy, [$core yMax])}]
      set covered 0
      foreach keep $blockages {
        if {[$keep xMin] <= $lx && [$keep yMin] <= $ly && [$keep xMax] >= $ux && [$keep yMax] >= $uy} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered "$name $face"
      }
    }
  }
  set used_faces [llength [concat {*}[dict values $faces_of]]]
  report channels [expr {[llength $macros] > 0 && [llength $narrow] == 0}] \
    "$used_faces used faces of [llength $macros] macros, narrow faces: [expr {[llength $narrow] ? [join $narrow {, }] : {none}}]"
  report keepouts [expr {[llength $macros] > 0 && [llength $uncovered] == 0}] \
    "[llength $blockages] blockages, faces without one: [expr {[llength $uncovered] ? [join $uncovered {, }] : {none}}]"

  # pin sides
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    set box [$bterm getBBox]
    set found ""
    if {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    } elseif {[$box yMin] == [$die yMin]} {
      set found south
    }
    incr pins
    if {$wanted eq "" || $found ne $wanted} {
      lappend wrong "$name on [expr {$found eq {} ? {no edge} : $found}] (wanted [expr {$wanted eq {} ? {none} : $wanted}])"
    }
  }
  report pins [expr {$pins > 0 && [llength $wrong] == 0}] \
    "$pins pins, misplaced: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

  # macro orientation
  set turned {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set wanted ""
    foreach {pattern orientation} $macro_orientations {
      if {[string match $pattern $name]} {
        set wanted $orientation
      }
    }
    if {$wanted eq "" || [$inst getOrient] ne $wanted} {
      lappend turned "$name [$inst getOrient] (wanted [expr {$wanted eq {} ? {none} : $wanted}])"
    }
  }
  report orientation [expr {[llength $macros] == 10 && [llength $turned] == 0}] \
    "[llength $macros] macros, turned wrongly: [expr {[llength $turned] ? [join $turned {, }] : {none}}]"

  # routing layers
  set layer_settings [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER] \
    [setting PIN_HOR_LAYER] [setting PIN_VER_LAYER]]
  set off_layers {}
  foreach layer $layer_settings {
    if {$layer ni $routing_layers} {
      lappend off_layers "setting $layer"
    }
  }
  if {[setting MIN_ROUTING_LAYER] ne [lindex $routing_layers 0]
      || [setting MAX_ROUTING_LAYER] ne [lindex $routing_layers end]} {
    lappend off_layers "signal range [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $routing_layers} {
          lappend off_layers "pin [$bterm getName] $layer"
        }
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    # A path that starts on li1 under a via is the router's pin access, not
    # a wire: only a segment between two points, or a patch, counts.
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [[$decoder getLayer] getName]
      if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        set wire [expr {$last ne "" && $point ne $last}]
        set last $point
      } else {
        if {$step != $odb::dbWireDecoder_VIA && $step != $odb::dbWireDecoder_TECH_VIA} {
          set last ""
        }
        set wire [expr {$step == $odb::dbWireDecoder_RECT}]
      }
      if {$wire && $layer ni $routing_layers} {
        lappend off_layers "net [$net getName] $layer"
        break
      }
    }
  }
  report layers [expr {[llength $off_layers] == 0}] \
    "$wired routed signal nets, off met1 to met4: [expr {[llength $off_layers] ? [join [lrange $off_layers 0 9] {, }] : {none}}]"

  # scan enable on every flop
  set flops {}
  set plain {}
  set loose {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e)?df} $master]} {
      lappend flops $inst
      lassign [driver_of [[$inst findITerm SCE] getNet]] kind source
      if {$kind ne "port" || $source ne "scan_en"} {
        lappend loose [$inst getName]
      }
    } elseif {[regexp {__(e)?df} $master]} {
      lappend plain [$inst getName]
    }
  }
  report scan_enable [expr {[llength $flops] > 0 && [llength $plain] == 0 && [llength $loose] == 0}] \
    "[llength $flops] scan flops, [llength $plain] plain flops, [llength $loose] off scan_en [lrange $loose 0 4]"

  # Chains, traced back from each scan_out. A chain changes clock tree only
  # through a lockup latch (dlxtn) clocked by the tree that launches into it.
  # Its end flops are in the domain against which its ports are timed.
  set chained [dict create]
  set broken {}
  set lengths {}
  set lockups {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      lappend broken "scan_out\[$chain\] missing"
      continue
    }
    lassign [driver_of [$port getNet]] kind source
    set members {}
    set later_tree ""
    set last_tree ""
    set latch ""
    set faults {}
    while {$kind eq "pin"} {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__dlxtn_} $master] && $latch eq "" && $later_tree ne ""} {
        set latch $inst
        lassign [driver_of [[$inst findITerm D] getNet]] kind source
        continue
      }
      if {![regexp {__s(e)?df} $master] || [dict exists $chained [$inst getName]]} {
        break
      }
      dict set chained [$inst getName] $chain
      lappend members [$inst getName]
      set tree [clock_tree $inst CLK]
      if {$latch ne ""} {
        set latch_name [string map {\\ {}} [$latch getName]]
        set latch_tree [clock_tree $latch GATE_N]
        if {$tree eq $later_tree} {
          lappend faults "chain $chain has lockup latch $latch_name inside tree $tree"
        } elseif {$latch_tree ne $tree} {
          lappend faults "chain $chain has lockup latch $latch_name from $tree to $later_tree clocked by $latch_tree"
        } else {
          lappend lockups "$latch_name ($tree to $later_tree)"
        }
      } elseif {$later_tree ne "" && $tree ne $later_tree} {
        lappend faults "chain $chain changes tree from $tree to $later_tree without a lockup latch at [string map {\\ {}} [$inst getName]]"
      }
      if {$later_tree eq ""} {
        set last_tree $tree
      }
      set later_tree $tree
      set latch ""
      lassign [driver_of [[$inst findITerm SCD] getNet]] kind source
    }
    lappend lengths [llength $members]
    set in_domain [expr {[dict exists $port_domains "scan_in\[$chain\]"] ? [dict get $port_domains "scan_in\[$chain\]"] : "smp"}]
    set out_domain [expr {[dict exists $port_domains "scan_out\[$chain\]"] ? [dict get $port_domains "scan_out\[$chain\]"] : "smp"}]
    if {$latch ne "" || $kind ne "port" || $source ne "scan_in\[$chain\]"} {
      lappend broken "chain $chain does not reach scan_in\[$chain\] ([llength $members] flops)"
    } elseif {[llength $faults]} {
      set broken [concat $broken $faults]
    } elseif {[clock_domain $later_tree] ne $in_domain || [clock_domain $last_tree] ne $out_domain} {
      lappend broken "chain $chain runs from $later_tree to $last_tree, its ports are timed against $in_domain and $out_domain"
    } elseif {[regexp {sync\.stage1|_reset\.stage1} [lindex $members 0]]} {
      lappend broken "chain $chain ends on [lindex $members 0]"
    }
  }
  set unchained [expr {[llength $flops] - [dict size $chained]}]
  if {$unchained} {
    lappend broken "$unchained flops on no chain"
  }
  report chains [expr {[llength $broken] == 0}] \
    "lengths {$lengths}, lockup latches: [expr {[llength $lockups] ? [join $lockups {, }] : {none}}], faults: [expr {[llength $broken] ? [join $broken {; }] : {none}}]"

  # chain lengths within the tolerance of their mean, every flop counted
  set mean [expr {double([llength $flops]) / $scan_chains}]
  set uneven {}
  set chain 0
  foreach length $lengths {
    if {abs($length - $mean) > $chain_tolerance} {
      lappend uneven "chain $chain $length"
    }
    incr chain
  }
  report chain_lengths [expr {[llength $lengths] == $scan_chains && [llength $uneven] == 0}] \
    [format "mean %.1f flops, tolerance %d, outside: %s" $mean $chain_tolerance \
      [expr {[llength $lengths] != $scan_chains ? "[llength $lengths] of $scan_chains chains traced" : [llength $uneven] ? [join $uneven {, }] : {none}}]]
} message]} {
  puts "FAIL run: $message"
  lappend failures run
}

# Items listed in the pending file under check_floorplan/ITEM do not fail
# the check, while they fail.
set pending_items {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  while {[gets $pending line] >= 0} {
    if {[regexp {^check_floorplan/(\w+)\s} $line -> item]} {
      lappend pending_items $item
    }
  }
  close $pending
}
set open_items {}
set failing {}
foreach item $failures {
  if {$item in $pending_items} {
    lappend open_items $item
  } else {
    lappend failing $item
  }
}
foreach item $pending_items {
  if {$item ni $failures && "run" ni $failures} {
    puts "FAIL pending: check_floorplan/$item is listed as pending but passes"
    lappend failing pending
  }
}
if {[llength $failing]} {
  puts "FLOORPLAN CHECK FAIL: $failing"
  exit 1
}
puts "FLOORPLAN CHECK PASS[expr {[llength $open_items] ? " (pending: $open_items)" : ""}]"
exit 0
