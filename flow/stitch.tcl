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

# The synchronizer nets that placement held take a scan load here, and a
# held flop (a spare) takes its chain, so both are freed for the stitch and
# held again before the checkpoint.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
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
# ring_clk or the output of a divider gate. The symbol map's gate, beside
# the sym gate, counts to the sym tree. Spare flops are on smp_clk.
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
foreach {name gate} {sym u_clocks.u_sym_gate.u_cell upd u_clocks.u_upd_gate.u_cell sym u_clocks.u_map_gate.u_cell} {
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

# Chain pieces. The trees are laid end to end in the order below and the
# line is cut into equal pieces, one for each chain. Every chain is then
# within a flop or two of the mean, and changes tree at most once as long
# as every tree after the first holds more flops than a chain. The ring
# tree comes first, so its piece, which also takes smp flops, is chain 7 on
# the ring test ports.
set line_trees {ring smp upd sym}
set line_chains {7 0 1 2 3 4 5 6}
if {[llength $line_chains] != $::env(SCAN_CHAINS)} {
  error "the stitch orders [llength $line_chains] chains, not $::env(SCAN_CHAINS)"
}
set tree_flops [dict create]
dict for {net name} $tree_names {
  dict lappend tree_flops $name {*}[expr {[dict exists $trees $net] ? [dict get $trees $net] : {}}]
}
set total 0
foreach name $line_trees {
  incr total [llength [dict get $tree_flops $name]]
}
set cuts {}
for {set piece 0} {$piece <= $::env(SCAN_CHAINS)} {incr piece} {
  lappend cuts [expr {round(double($piece) * $total / $::env(SCAN_CHAINS))}]
}

# Each tree's flops are cut into vertical stripes, one for each piece that
# it meets, in the order of the line and of x. A stripe runs north through
# its west half and back south through its east half, in bands that
# alternate direction, so both of its ends lie on its south side.
proc band_order {flops upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap inst $flops {lindex [center $inst] 0}]
  set ys [lmap inst $flops {lindex [center $inst] 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt(double($width) * $height / [llength $flops])}]
  set low [tcl::mathfunc::min {*}$ys]

  # The band height that gives the shortest path is taken from a few
  # multiples of the mean flop pitch, since flops are not spread evenly.
  set best {}
  foreach factor {1.0 1.5 2.0 3.0 4.0 6.0} {
    set band [expr {max(1, int($factor * $pitch))}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
      set row [expr {($y - $low) / $band}]
      if {!$upward} {
        set row [expr {-$row}]
      }
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $x $y $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set length 0
    set last [lrange [lindex $keyed 0] 2 3]
    foreach item $keyed {
      lassign $item row along x y
      incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      set last [list $x $y]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length [lmap item $keyed {lindex $item 4}]]
    }
  }
  return [lindex $best 1]
}

# A synchronizer's second stage moves with its first, so a stripe may end
# one flop off its target. Targets count from the start of the tree, so the
# error does not add up along it.
proc stripes {flops sizes} {
  global follower followers
  set leaders {}
  foreach inst $flops {
    if {[$inst getName] ni $followers} {
      lappend leaders [list [lindex [center $inst] 0] $inst]
    }
  }
  set leaders [lmap item [lsort -integer -index 0 $leaders] {lindex $item 1}]
  set result {}
  set target 0
  set taken 0
  set index 0
  foreach size $sizes {
    incr target $size
    set stripe {}
    while {$index < [llength $leaders]} {
      set inst [lindex $leaders $index]
      set weight [expr {[dict exists $follower [$inst getName]] ? 2 : 1}]
      if {$taken + $weight > $target && 2 * ($taken + $weight - $target) > $weight} {
        break
      }
      lappend stripe $inst
      incr taken $weight
      incr index
    }
    set half [expr {[llength $stripe] / 2}]
    set order [concat [band_order [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [band_order [lrange $stripe $half end] 0]]
    set members {}
    foreach inst $order {
      lappend members $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
      }
    }
    lappend result $members
  }
  if {$index != [llength $leaders]} {
    error "the stripes left [expr {[llength $leaders] - $index}] flops over"
  }
  return $result
}

set pieces [lrepeat $::env(SCAN_CHAINS) {}]
set start 0
foreach name $line_trees {
  set end [expr {$start + [llength [dict get $tree_flops $name]]}]
  set met {}
  set sizes {}
  for {set piece 0} {$piece < $::env(SCAN_CHAINS)} {incr piece} {
    set low [expr {max($start, [lindex $cuts $piece])}]
    set high [expr {min($end, [lindex $cuts $piece+1])}]
    if {$high > $low} {
      lappend met $piece
      lappend sizes [expr {$high - $low}]
    }
  }
  foreach piece $met stripe [stripes [dict get $tree_flops $name] $sizes] {
    if {[llength $stripe]} {
      lset pieces $piece [concat [lindex $pieces $piece] [list [list $name $stripe]]]
    }
  }
  set start $end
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

# Lockup latches. Where a chain changes tree, a latch clocked by the
# launching tree holds the last bit of that tree through the high phase, so
# the first flop of the next tree has half a shift cycle of hold margin
# against the skew between the two trees. GATE_N goes on the root net of
# the launching tree, where the tree builder gives it a leaf.
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set tree_nets [dict create]
dict for {net name} $tree_names {
  if {![dict exists $tree_nets $name]} {
    dict set tree_nets $name [$block findNet $net]
  }
}

set chain_lines [dict create]
set latches {}
foreach segments $pieces chain $line_chains {
  set input [port_buffer "scan_in\[$chain\]"]
  [$input findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  [$input findITerm X] connect $previous

  set elements {}
  set flops 0
  set last ""
  foreach segment $segments {
    lassign $segment tree members
    if {$last ne ""} {
      lassign $last launch_tree launch_flop
      set name "scan_lockup_${chain}_$launch_tree"
      set latch [odb::dbInst_create $block $latch_master $name]
      set box [$launch_flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm GATE_N] connect [dict get $tree_nets $launch_tree]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend elements "latch:$name"
      lappend latches [list $chain $name $launch_tree $tree]
    }
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
      lappend elements [plain_name $inst]
      incr flops
    }
    set last [list $tree [lindex $members end]]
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

  set tree_list [join [lmap segment $segments {lindex $segment 0}] ,]
  dict set chain_lines $chain "$chain $tree_list $flops [join $elements]"
  puts [format "Scan chain %d: %-9s %5d flops, from %s to %s" $chain $tree_list $flops \
    [lindex $elements 0] [lindex $elements end]]
}
foreach latch $latches {
  lassign $latch chain name from to
  puts "Scan lockup latch on chain $chain: $name, $from to $to"
}
puts "Scan tree crossings: [llength $latches]"
global_connect

# chain file, one chain a line in port order
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain, trees, flops, then the chain from scan_in to scan_out (latch:NAME is a lockup latch)"
foreach chain [lsort -integer [dict keys $chain_lines]] {
  puts $file [dict get $chain_lines $chain]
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
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
write_db $::env(FLOW_DIR)/stitch.odb
write_def $::env(FLOW_DIR)/stitch.def
