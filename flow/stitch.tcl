# Scan stitching of pcc by location, after placement
source flow/setup.tcl
read_db $::env(FLOW_DIR)/place.odb
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The synchronizer nets that placement held take a scan load here, so they
# are freed for the stitch and held again before the checkpoint.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock tree. Before the tree is built every register clock
# pin sits on the net of its root, so that net names the tree: smp_clk,
# ring_clk or the output of a divider gate.
set trees [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend trees [[[$inst findITerm CLK] getNet] getName] $inst
}
set tree_names [dict create]
foreach {name port} {smp smp_clk ring ring_clk} {
  dict set tree_names [[[$block findBTerm $port] getNet] getName] $name
}
foreach {name gate} {sym u_clocks.u_sym_gate.u_cell upd u_clocks.u_upd_gate.u_cell} {
  dict set tree_names [[[[$block findInst $gate] findITerm GCLK] getNet] getName] $name
}
dict for {net flops} $trees {
  if {![dict exists $tree_names $net]} {
    error "[llength $flops] scan flops are clocked by $net, which is no known clock tree"
  }
  puts [format "Scan tree %-5s %5d flops" [dict get $tree_names $net] [llength $flops]]
}

# Synchronizers: the second stage follows its first stage directly in the
# chain, so that no chain ends on a first stage and the first stage drives
# nothing but the next flop.
set follower [dict create]
foreach flops [dict values $trees] {
  foreach inst $flops {
    if {![regexp {\.stage1(\\\[\d+\\\])?\$} [$inst getName]]} {
      continue
    }
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {__s(e)?df} [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "synchronizer stage [plain_name $inst] drives no second stage"
    }
    dict set follower [$inst getName] $second
  }
}
puts "Synchronizers kept in pairs: [dict size $follower]"
set followers [lmap second [dict values $follower] {$second getName}]

# Chains. The ring tree has its own chain; the others share the rest, each
# new chain going to the tree whose chains are longest, so that no chain
# changes tree and no lockup latch is needed.
set ring_net ""
dict for {net name} $tree_names {
  if {$name eq "ring"} {
    set ring_net $net
  }
}
set counts [dict create]
dict for {net flops} $trees {
  if {$net ne $ring_net} {
    dict set counts $net 1
  }
}
for {set free [expr {$::env(SCAN_CHAINS) - 1 - [dict size $counts]}]} {$free > 0} {incr free -1} {
  set longest ""
  dict for {net count} $counts {
    set length [expr {double([llength [dict get $trees $net]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $net
      set longest_length $length
    }
  }
  dict incr counts $longest
}

# Each tree's flops are cut into vertical stripes of equal count, one for
# each of its chains. A chain runs north through the west half of its stripe
# and back south through the east half, in bands that alternate direction,
# so both ends lie near the test ports on the south edge.
proc band_order {flops upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap inst $flops {lindex [center $inst] 0}]
  set ys [lmap inst $flops {lindex [center $inst] 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $flops])))}]
  set low [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {($y - $low) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stripes {flops count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} $flops]
  set result {}
  set size [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last [expr {($index + 1) * $size / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half [expr {[llength $stripe] / 2}]
    lappend result [concat [band_order [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [band_order [lrange $stripe $half end] 0]]
  }
  return $result
}

proc with_followers {order} {
  global follower followers
  set result {}
  foreach inst $order {
    if {[$inst getName] in $followers} {
      continue
    }
    lappend result $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend result [dict get $follower [$inst getName]]
    }
  }
  return $result
}

# chain order by tree: smp first, then sym, upd and the ring chain last
set chains {}
foreach name {smp sym upd} {
  dict for {net tree} $tree_names {
    if {$tree eq $name} {
      foreach stripe [stripes [dict get $trees $net] [dict get $counts $net]] {
        lappend chains [list $name [with_followers $stripe]]
      }
    }
  }
}
lappend chains [list ring [with_followers [lindex [stripes [dict get $trees $ring_net] 1] 0]]]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "built [llength $chains] chains, not $::env(SCAN_CHAINS)"
}

# Port buffers. scan_in gets a new buffer by its pin. scan_out keeps the
# output buffer of placement, which loses its tie cell.
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
proc port_buffer {port_name} {
  global block buffer_master
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_port_[string map {[ _ ] {}} $port_name]"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain, tree, length, then the flops from scan_in to scan_out"
set chain 0
foreach item $chains {
  lassign $item tree flops
  set input [port_buffer "scan_in\[$chain\]"]
  [$input findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  [$input findITerm X] connect $previous

  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getInst]
    }
  }
  if {$output eq "" || [$output findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set tie_net [[$output findITerm A] getNet]
  [$output findITerm A] disconnect
  [$output findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $file "$chain $tree [llength $flops] [join [lmap inst $flops {plain_name $inst}]]"
  puts [format "Scan chain %d: %-4s %5d flops, from %s to %s" $chain $tree [llength $flops] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
  incr chain
}
close $file

# scan_en tree: buffers and depth as placement left them
proc enable_tree {net depth} {
  set sinks 0
  set buffers 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [enable_tree [$out getNet] [expr {$depth + 1}]] more_sinks more_buffers more_depth
          incr sinks $more_sinks
          incr buffers [expr {$more_buffers + 1}]
          set deepest [expr {max($deepest, $more_depth)}]
        }
      }
    } else {
      incr sinks
    }
  }
  return [list $sinks $buffers $deepest]
}

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

lassign [enable_tree [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] 0] sinks buffers depth
puts "Scan enable tree: $sinks sinks, $buffers buffers and inverters, $depth levels"

# checkpoint
foreach net $held_nets {
  $net setDoNotTouch 1
}
write_db $::env(FLOW_DIR)/stitch.odb
write_def $::env(FLOW_DIR)/stitch.def
