# Spare cells of pcc, sourced by flow/place.tcl after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster mix, by name suffix
set spare_mix {
  nand2a sky130_fd_sc_hd__nand2_1
  nand2b sky130_fd_sc_hd__nand2_1
  nor2a  sky130_fd_sc_hd__nor2_1
  nor2b  sky130_fd_sc_hd__nor2_1
  and2   sky130_fd_sc_hd__and2_1
  or2    sky130_fd_sc_hd__or2_1
  a21oi  sky130_fd_sc_hd__a21oi_1
  o21ai  sky130_fd_sc_hd__o21ai_1
  inv2   sky130_fd_sc_hd__inv_2
  inv8   sky130_fd_sc_hd__inv_8
  buf2   sky130_fd_sc_hd__buf_2
  buf4a  sky130_fd_sc_hd__buf_4
  buf4b  sky130_fd_sc_hd__buf_4
  buf8   sky130_fd_sc_hd__buf_8
  mux2   sky130_fd_sc_hd__mux2_1
  xor2   sky130_fd_sc_hd__xor2_1
  sdff   sky130_fd_sc_hd__sdfxtp_1
  sedff  sky130_fd_sc_hd__sedfxtp_1
  sdffr  sky130_fd_sc_hd__sdfrtp_1
  tie    sky130_fd_sc_hd__conb_1
}

# Grid pitch and reach. An open grid square leaves at most pitch / sqrt(2)
# (141 um) to its nearest corner. The limit leaves room for the points that
# are moved off the macro channels. A square over the datapath gets a
# centre cluster where it holds more than about the mean density of its
# registers (5,170 in some 54 squares).
set spare_pitch 200.0
set spare_limit 180.0
set spare_sample 5.0
set spare_margin 15.0
set spare_datapath {u_filter u_tap_update u_interp u_timing_loop}
set spare_dense 100

# Ring cluster, by name suffix and tree. Release 1.3 found no spare flop on
# the ring tree near the register bank's STATUS logic, where a lock flag
# needs two ring_clk stages before it can be read back.
set ring_mix {
  sdff_ring0 sky130_fd_sc_hd__sdfxtp_1 ring
  sdff_ring1 sky130_fd_sc_hd__sdfxtp_1 ring
  sdff_ring2 sky130_fd_sc_hd__sdfxtp_1 ring
  sdff_ring3 sky130_fd_sc_hd__sdfxtp_1 ring
  sdff_smp   sky130_fd_sc_hd__sdfxtp_1 smp
  sdff_sym   sky130_fd_sc_hd__sdfxtp_1 sym
  sdff_upd   sky130_fd_sc_hd__sdfxtp_1 upd
  mux2a      sky130_fd_sc_hd__mux2_1   -
  mux2b      sky130_fd_sc_hd__mux2_1   -
  and2a      sky130_fd_sc_hd__and2_1   -
  and2b      sky130_fd_sc_hd__and2_1   -
  or2a       sky130_fd_sc_hd__or2_1    -
  or2b       sky130_fd_sc_hd__or2_1    -
  buf4a      sky130_fd_sc_hd__buf_4    -
  buf4b      sky130_fd_sc_hd__buf_4    -
  tie        sky130_fd_sc_hd__conb_1   -
}
set ring_registers {u_ring.u_status_sync.* u_ring.response_data*}

set masters [dict values $spare_mix]
foreach {suffix name tree} $ring_mix {
  lappend masters $name
}
foreach name [lsort -unique $masters] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare master $name is not in the library"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare master $name is a dont-use cell ($pattern)"
    }
  }
}

# base count
set spare_base 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    incr spare_base
  }
}

# standard-cell area: the core less every macro and its channel blockage
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# A blockage edge within a micron of the core edge is taken to it, so no
# sliver without rows counts as standard-cell area.
set spare_blocks {}
proc spare_block {lx ly ux uy} {
  global spare_blocks core_lx core_ly core_ux core_uy
  if {$lx - $core_lx < 1.0} { set lx $core_lx }
  if {$ly - $core_ly < 1.0} { set ly $core_ly }
  if {$core_ux - $ux < 1.0} { set ux $core_ux }
  if {$core_uy - $uy < 1.0} { set uy $core_uy }
  lappend spare_blocks [list $lx $ly $ux $uy]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    spare_block [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
  }
}

proc spare_free {x y margin} {
  global spare_blocks core_lx core_ly core_ux core_uy
  if {$x < $core_lx + $margin || $x > $core_ux - $margin || $y < $core_ly + $margin || $y > $core_uy - $margin} {
    return 0
  }
  foreach box $spare_blocks {
    lassign $box lx ly ux uy
    if {$x > $lx - $margin && $x < $ux + $margin && $y > $ly - $margin && $y < $uy + $margin} {
      return 0
    }
  }
  return 1
}

# Nearest free point: a blocked point steps out past each blockage edge,
# and past each pair of edges for the corners between blockages.
proc spare_nearest {x y margin} {
  global spare_blocks core_lx core_ly core_ux core_uy
  set xs [list $x [expr {$core_lx + $margin}] [expr {$core_ux - $margin}]]
  set ys [list $y [expr {$core_ly + $margin}] [expr {$core_uy - $margin}]]
  foreach box $spare_blocks {
    lassign $box lx ly ux uy
    lappend xs [expr {$lx - $margin - 0.01}] [expr {$ux + $margin + 0.01}]
    lappend ys [expr {$ly - $margin - 0.01}] [expr {$uy + $margin + 0.01}]
  }
  set best ""
  foreach cx $xs {
    foreach cy $ys {
      if {[spare_free $cx $cy $margin]} {
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $cx $cy $distance]
        }
      }
    }
  }
  return $best
}

# The grid is centred on the core, with no core edge more than half a pitch
# from its outer points.
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set origin_x [expr {($core_lx + $core_ux - ($columns - 1) * $spare_pitch) / 2}]
set origin_y [expr {($core_ly + $core_uy - ($rows - 1) * $spare_pitch) / 2}]

# datapath registers by grid square
set squares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] || $unit ni $spare_datapath} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $origin_x) / $spare_pitch))}]
  set j [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $origin_y) / $spare_pitch))}]
  dict incr squares "$i $j"
}

# Cluster points: the grid, then the centre of every grid square that holds
# at least spare_dense datapath registers. A blocked point moves to the
# nearest free point if that is at most half a pitch away and no kept point
# lies within half a pitch of it, and is dropped otherwise.
set candidates {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend candidates [list [expr {$origin_x + $i * $spare_pitch}] [expr {$origin_y + $j * $spare_pitch}] grid]
  }
}
for {set j 0} {$j < $rows - 1} {incr j} {
  for {set i 0} {$i < $columns - 1} {incr i} {
    if {[dict exists $squares "$i $j"] && [dict get $squares "$i $j"] >= $spare_dense} {
      lappend candidates [list [expr {$origin_x + ($i + 0.5) * $spare_pitch}] [expr {$origin_y + ($j + 0.5) * $spare_pitch}] dense]
    }
  }
}
set clusters {}
set dropped 0
foreach candidate $candidates {
  lassign $candidate x y kind
  if {[spare_free $x $y $spare_margin]} {
    lappend clusters [list $x $y $kind]
    continue
  }
  set nearest [spare_nearest $x $y $spare_margin]
  if {$nearest eq "" || [lindex $nearest 2] > $spare_pitch / 2} {
    incr dropped
    continue
  }
  lassign $nearest nx ny
  set crowded 0
  foreach cluster $clusters {
    if {hypot([lindex $cluster 0] - $nx, [lindex $cluster 1] - $ny) < $spare_pitch / 2} {
      set crowded 1
    }
  }
  if {$crowded} {
    incr dropped
  } else {
    lappend clusters [list $nx $ny "moved $kind"]
  }
}

# Reach: every sample of the standard-cell area to its nearest cluster
set reach 0.0
set reach_at {}
set samples 0
for {set y [expr {$core_ly + $spare_sample / 2}]} {$y < $core_uy} {set y [expr {$y + $spare_sample}]} {
  set near {}
  foreach cluster $clusters {
    lappend near [lindex $cluster 0] [expr {([lindex $cluster 1] - $y) ** 2}]
  }
  for {set x [expr {$core_lx + $spare_sample / 2}]} {$x < $core_ux} {set x [expr {$x + $spare_sample}]} {
    if {![spare_free $x $y 0.0]} {
      continue
    }
    incr samples
    set best Inf
    foreach {cx dy2} $near {
      set d2 [expr {($cx - $x) ** 2 + $dy2}]
      if {$d2 < $best} {
        set best $d2
      }
    }
    if {$best > $reach} {
      set reach $best
      set reach_at [list $x $y]
    }
  }
}
set reach [expr {sqrt($reach)}]
puts [format "Spare reach: %.1f um at most, at (%.1f, %.1f), over %d samples %.0f um apart; limit %.0f um" \
  $reach {*}$reach_at $samples $spare_sample $spare_limit]
if {$reach > $spare_limit} {
  error [format "spare reach %.1f um exceeds the limit of %.0f um" $reach $spare_limit]
}

# source of a pin through buffers and inverters, and its polarity
proc spare_source {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list none $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d} $master]} {
      return [list [$driver getName] $inverted]
    }
    set iterm [$driver findITerm A]
  }
}

# Each spare flop takes the clock tree and the scan_en leaf of the nearest
# flop of the smp family (smp, sym, upd), so it joins a leaf of its
# neighbours. On the smp tree alone, the spares in the sym and upd areas
# each needed a leaf of their own, which took the tree two levels deeper.
# The ring leaves are timed at 50 ns and are too late for an smp flop, and
# loading the port's own net slows the whole tree.
#
# The trees are the root nets alone. The symbol map's flops, behind their
# own gate, are left out, because that branch is off in normal operation
# and a spare on it could not be used.
set trees [dict create smp [[$block findBTerm smp_clk] getNet] ring [[$block findBTerm ring_clk] getNet]]
foreach {tree gate} {sym u_clocks.u_sym_gate.u_cell upd u_clocks.u_upd_gate.u_cell} {
  dict set trees $tree [[[$block findInst $gate] findITerm GCLK] getNet]
}
set family [lmap tree {smp sym upd} {dict get $trees $tree}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm CLK] getNet] in [dict values $trees]} {
    set box [$inst getBBox]
    lappend scan_flops [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [[$inst findITerm SCE] getNet] [[$inst findITerm CLK] getNet]
  }
}

# clock and enable nets of the nearest flop on one of the given trees
proc spare_leaf {x y nets} {
  global scan_flops
  set leaf {}
  set best Inf
  foreach {fx fy enable clock} $scan_flops {
    set d2 [expr {($fx - $x) ** 2 + ($fy - $y) ** 2}]
    if {$d2 < $best && $clock in $nets} {
      set best $d2
      set leaf [list $clock $enable]
    }
  }
  if {$leaf eq ""} {
    error "no scan flop on [join [lmap net $nets {$net getName}] {, }] for the spares at ($x, $y)"
  }
  return $leaf
}

# cells, wired and held
set site_width 0.46
set row_height 2.72
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  break
}
set spare_expected [dict create]

# One cluster at (x, y) from a list of suffix, master, clock net and enable
# net (the nets for flops only), tied to its own tie cell.
proc spare_cluster {prefix x y mix} {
  global block db dbu core_lx core_ly site_width row_height spare_expected
  set low [odb::dbNet_create $block "${prefix}_lo"]
  set high [odb::dbNet_create $block "${prefix}_hi"]
  set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_CELL)] "${prefix}_tie"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high

  set cells {}
  foreach {suffix name clock enable} $mix {
    if {$suffix eq "tie"} {
      lappend cells $tie
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_$suffix"]
    lappend cells $inst
    set flop [regexp {__s(e)?df} $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$flop && $pin eq "SCE"} {
        $iterm connect $enable
      } elseif {$flop && $pin eq "SCD"} {
        set output [odb::dbNet_create $block "${prefix}_${suffix}_scan_q"]
        [$inst findITerm Q] connect $output
        $iterm connect $output
      } elseif {$pin in {RESET_B SET_B}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Cells start in rows of about 25 um around the point, so legalization
  # moves them and their neighbours little.
  set lines {{}}
  set width 0.0
  foreach inst $cells {
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$width + $cell_width > 25.0 && [llength [lindex $lines end]] > 0} {
      lappend lines {}
      set width 0.0
    }
    lset lines end [concat [lindex $lines end] [list $inst]]
    set width [expr {$width + $cell_width + 2 * $site_width}]
  }
  set line_y [expr {$core_ly + round(($y - $core_ly) / $row_height - [llength $lines] / 2.0) * $row_height}]
  foreach line $lines {
    set line_x [expr {$core_lx + round(($x - 12.5 - $core_lx) / $site_width) * $site_width}]
    foreach inst $line {
      $inst setLocation [expr {round($line_x * $dbu)}] [expr {round($line_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set line_x [expr {$line_x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $site_width}]
    }
    set line_y [expr {$line_y + $row_height}]
  }

  foreach inst $cells {
    dict incr spare_expected [[$inst getMaster] getName]
  }
}

# grid clusters, every flop on the leaf of the nearest family flop
set index 0
foreach cluster $clusters {
  lassign $cluster x y kind
  lassign [spare_leaf $x $y $family] clock enable
  set mix {}
  foreach {suffix name} $spare_mix {
    lappend mix $suffix $name $clock $enable
  }
  spare_cluster "spare_c${index}" $x $y $mix
  incr index
}

# The ring cluster stands at the mean of the registers of the ring node's
# STATUS read: its status synchronizer and the response word. Each flop
# takes the leaf of the nearest flop on its own tree.
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $ring_registers {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr ring_count
      break
    }
  }
}
if {$ring_count == 0} {
  error "no register of the ring node's STATUS read ([join $ring_registers {, }])"
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set ring_centre [list $ring_x $ring_y]
set ring_moved 0.0
if {![spare_free $ring_x $ring_y $spare_margin]} {
  set nearest [spare_nearest $ring_x $ring_y $spare_margin]
  if {$nearest eq ""} {
    error [format "no free point near the ring node's STATUS read at (%.1f, %.1f)" $ring_x $ring_y]
  }
  lassign $nearest ring_x ring_y ring_moved
}
set ring_prefix "spare_c${index}"
set ring_cells {}
set mix {}
foreach {suffix name tree} $ring_mix {
  set leaf {{} {}}
  if {$tree ne "-"} {
    set leaf [spare_leaf $ring_x $ring_y [list [dict get $trees $tree]]]
  }
  lappend mix $suffix $name {*}$leaf
  lappend ring_cells $suffix $name $tree {*}$leaf
}
spare_cluster $ring_prefix $ring_x $ring_y $mix
puts [format "Ring spares %s at (%.1f, %.1f), %.1f um from the mean of %d registers of the STATUS read (%s)" \
  $ring_prefix $ring_x $ring_y $ring_moved $ring_count [join $ring_registers {, }]]
foreach {suffix name tree clock enable} $ring_cells {
  if {$tree ne "-"} {
    puts [format "Ring spare %-24s %-26s tree %-4s clock %s, enable %s" "${ring_prefix}_$suffix" $name $tree \
      [$clock getName] [$enable getName]]
  }
}

# Every spare flop's enable must come from scan_en through buffers and an
# even number of inverters.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    lassign [spare_source [$inst findITerm SCE]] source inverted
    if {$source ne $::env(SCAN_ENABLE_PORT) || $inverted} {
      error "[$inst getName]/SCE comes from $source[expr {$inverted ? ", inverted" : ""}], not $::env(SCAN_ENABLE_PORT)"
    }
  }
}

# Count of spares by master, against what was made. Spare flops are free to
# timing repair, so they count at any drive.
proc spare_census {step} {
  global block spare_expected
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set name [[$inst getMaster] getName]
      if {[regexp {__s(e)?df} $name]} {
        set name [regsub {_\d+$} $name _1]
      }
      dict incr found $name
    }
  }
  set total 0
  set expected 0
  set counts {}
  set problems {}
  dict for {name count} $spare_expected {
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    incr total $have
    incr expected $count
    lappend counts "[regsub {^.*__} $name {}] $have"
    if {$have != $count} {
      lappend problems "$name $have of $count"
    }
  }
  dict for {name count} $found {
    if {![dict exists $spare_expected $name]} {
      lappend problems "$name $count unexpected"
    }
  }
  puts "Spares after $step: $total of $expected ([join $counts {, }])"
  if {[llength $problems] > 0} {
    error "spares changed by $step: [join $problems {, }]"
  }
}

# spare flops by tree
set tree_names [dict create]
dict for {tree net} $trees {
  dict set tree_names [$net getName] $tree
}
set tree_flops [dict create smp 0 sym 0 upd 0 ring 0]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    dict incr tree_flops [dict get $tree_names [[[$inst findITerm CLK] getNet] getName]]
  }
}
set tree_counts [join [lmap {tree count} $tree_flops {list $tree $count}] {, }]
puts "Spare flops by tree: $tree_counts"

# report
set spare_total [tcl::mathop::+ {*}[dict values $spare_expected]]
set grid_size [expr {[llength $spare_mix] / 2}]
set ring_size [expr {[llength $ring_mix] / 3}]
set file [open $::env(REPORT_DIR)/spares.rpt w]
puts $file [format "base %d placed standard cells after global placement, without taps, fill and macros" $spare_base]
puts $file [format "spares %d in %d clusters of %d and the ring cluster of %d, %.2f%% of the base" $spare_total \
  [llength $clusters] $grid_size $ring_size [expr {100.0 * $spare_total / $spare_base}]]
puts $file [format "grid pitch %.0f um, square centres added at %d or more registers of %s" \
  $spare_pitch $spare_dense [join $spare_datapath {, }]]
puts $file [format "points dropped %d" $dropped]
puts $file [format "reach %.1f um at (%.1f, %.1f), limit %.0f um, samples %.0f um apart (grid clusters)" \
  $reach {*}$reach_at $spare_limit $spare_sample]
puts $file "flops by tree $tree_counts"
puts $file ""
puts $file "count by master"
dict for {name count} $spare_expected {
  puts $file [format "master %-28s %5d" $name $count]
}
puts $file ""
puts $file "mix of each grid cluster (instance spare_c<N>_<suffix>)"
foreach {suffix name} $spare_mix {
  puts $file [format "mix %-6s %s" $suffix $name]
}
puts $file ""
puts $file "clusters (um)"
set index 0
foreach cluster $clusters {
  lassign $cluster x y kind
  puts $file [format "cluster spare_c%-3d %8.2f %8.2f  %s" $index $x $y $kind]
  incr index
}
puts $file ""
puts $file [format "ring cluster at the STATUS read of the ring node, the mean of %d registers (%s) at (%.2f, %.2f) um" \
  $ring_count [join $ring_registers {, }] {*}$ring_centre]
puts $file [format "ring cluster %s %8.2f %8.2f  %s" $ring_prefix $ring_x $ring_y \
  [expr {$ring_moved > 0 ? [format "moved %.1f um" $ring_moved] : "centre"}]]
foreach {suffix name tree clock enable} $ring_cells {
  if {$tree eq "-"} {
    puts $file [format "ring mix %-10s %s" $suffix $name]
  } else {
    puts $file [format "ring mix %-10s %-26s %-4s %s" $suffix $name $tree [$clock getName]]
  }
}
close $file
puts [format "Spares: %d cells in %d clusters and the ring cluster, %.2f%% of %d placed standard cells; %d grid points dropped" \
  $spare_total [llength $clusters] [expr {100.0 * $spare_total / $spare_base}] $spare_base $dropped]
spare_census creation
