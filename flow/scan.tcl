# Scan swap of pcc: every flip-flop becomes its scan twin
source flow/setup.tcl
read_db $::env(FLOW_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $scan_enable
}

# flip-flops and their twins (sky130_fd_sc_hd__dfxtp_1 and __sdfxtp_1)
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*__)(e?df\w+)$} $master -> library base]} {
    set twin [$db findMaster "${library}s$base"]
    if {$twin eq "NULL"} {
      error "$master has no scan twin"
    }
    lappend flops $inst $twin
  }
}

# Each flop is replaced by its twin under the same name, with the same nets.
# SCE takes scan_en, and SCD takes the flop's own Q for now, which holds the
# flop in shift until the chains are stitched after global placement.
set counts [dict create]
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  dict incr counts "[[$inst getMaster] getName] -> [$twin getName]"
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
}
dict for {swap count} $counts {
  puts [format "Scan swap: %6d %s" $count $swap]
}
global_connect

# checkpoint
write_db $::env(FLOW_DIR)/scan.odb
