# Power grid of pcc: met1 rails, met4 and met5 straps, met5 over the macros
source flow/setup.tcl
read_db $::env(FLOW_DIR)/floorplan.odb

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# supply pins of cells, taps and macros
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# Core grid. The met5 straps run from die edge to die edge, since the block
# is fed at their ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) \
  -pitch $::env(MET4_STRAP_PITCH) -offset [expr {$::env(MET4_STRAP_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_STRAP_WIDTH) \
  -pitch $::env(MET5_STRAP_PITCH) -offset [expr {$::env(MET5_STRAP_PITCH) / 4.0}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs bring vccd1 and vssd1 up as met4 rings. The met5 straps cross
# every macro and drop vias onto those rings.
define_pdn_grid -name macros -macro -cells [list $::env(HISTORY_MACRO) $::env(COEF_MACRO)] \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Feed points for the sign-off drop analysis: both ends of every met5 strap,
# half a strap width in from the die edge, in the form of the sign-off
# configuration's power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set file [open $::env(POWER_SOURCES) w]
puts $file "# Feed points of the power grid (layer, x, y in um), written by flow/pdn.tcl"
puts $file "\[power\]"
foreach net_name [list $power $ground] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set inset [expr {([$box yMax] - [$box yMin]) / 2.0}]
      set west [expr {([$box xMin] + $inset) / $dbu}]
      set east [expr {([$box xMax] - $inset) / $dbu}]
      lappend points [format {["met5", %.3f, %.3f]} $west $y]
      lappend points [format {["met5", %.3f, %.3f]} $east $y]
    }
  }
  if {[llength $points] == 0} {
    error "no met5 strap of $net_name reaches the die edge"
  }
  puts $file "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "Feed points of $net_name: [llength $points]"
}
close $file

# checkpoint
write_db $::env(FLOW_DIR)/pdn.odb
