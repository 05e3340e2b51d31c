source [file join [file dirname [info script]] load.tcl]

read_checkpoint $floorplan_dir/floorplan.odb $timing_corners

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

# scan flops: OpenROAD's scan_replace crashes on this kit, so each DFFHQNx* becomes the SDFHx* of
# the same drive by hand. Both have only QN, and SDFH's QN is !D with SE low and !SI with SE high.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_.*)$} $master_name -> flop suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $flop_scan_twin $flop]_$suffix] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# scan outputs: the netlist ties them low; from here each is the chain's end ANDed with scan_en,
# so it stays 0 in functional use. The chain end joins at stitching, after global placement.
proc drop_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master_name]} {
      error "[$net getName] is driven by [$inst getName] ($master_name), not by a tie"
    }
    $iterm disconnect
    set feeds 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr feeds
      }
    }
    if {$feeds == 0} {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          drop_dead_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

set gate_master [$db findMaster $scan_gate_cell]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  drop_dead_driver $net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm Y] connect $net
  [$gate findITerm B] connect $scan_enable
}

write_checkpoint $scan_dir scan
