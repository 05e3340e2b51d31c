source [file join [file dirname [info script]] load.tcl]

suppress_message STA 1212
set step $::env(STEP)
set handoff_dir $final_dir/handoff
file mkdir $handoff_dir

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same extraction.
if {$step eq "spef"} {
  read_db $final_dir/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {TT FF SS} {
    write_spef $handoff_dir/${design}_$corner.spef
  }
  exit
}

# timing view at one corner
# One corner a session: with several loaded, the fast view gets the slow clock-to-output. The
# drivers are left out, because write_timing_model would count them into every arc.
if {$step eq "liberty"} {
  set corner $::env(CORNER)
  read_checkpoint $final_dir/final.odb $corner [list $vt_main $vt_speed $vt_slow]
  read_spef $handoff_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  set ::timing_model_view 1
  read_sdc $sdc_func
  read_spef $handoff_dir/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
  exit
}

# abstract
# -bloat_occupied_layers covers the die on every layer that holds a shape, M9 and the Vt implants
# included. M9 holds only the supply pins, so its obstruction and the implants are taken out,
# which leaves M1 to M7 and the block's own M8 mesh obstructed.
if {$step eq "abstract"} {
  read_db $final_dir/final.odb
  foreach clock {clk pclk} {
    [[ord::get_db_block] findBTerm $clock] setSigType CLOCK
  }
  set lef $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw

  set kept {M1 M2 M3 M4 M5 M6 M7 M8}
  set input [open $lef.raw]
  set section ""
  set layer ""
  set obstructed {}
  set supply_layers {}
  set lines {}
  foreach line [split [read $input] \n] {
    regexp {^\s*(\S*)\s*(\S*)} $line -> word name
    if {$section eq "" && $word eq "PIN"} {
      set section $name
    } elseif {$section eq "" && $word eq "OBS"} {
      set section OBS
    } elseif {$word eq "END" && ($section eq "OBS" || ($section ne "" && $name eq $section))} {
      set section ""
    }
    if {$word eq "LAYER" && $section ne ""} {
      set layer $name
      if {$section in {VDD VSS}} {
        dict lappend supply_layers $section $layer
      }
    }
    if {$section eq "OBS" && $word in {LAYER RECT POLYGON} && $layer ni $kept} continue
    if {$section eq "OBS" && $word eq "LAYER"} {
      lappend obstructed $layer
    }
    lappend lines $line
  }
  close $input
  set output [open $lef w]
  puts -nonewline $output [join $lines \n]
  close $output
  file delete $lef.raw

  if {[lsort -unique $obstructed] ne [lsort $kept]} {
    fail "$lef obstructs [join [lsort -unique $obstructed] {, }], not [join $kept {, }]"
  }
  foreach net {VDD VSS} {
    if {![dict exists $supply_layers $net] || [lsort -unique [dict get $supply_layers $net]] ne "M9"} {
      fail "$net is not a pin on M9 alone in $lef"
    }
  }
  exit
}

# static drop of one rail
# Cell power comes from OpenSTA's default activity on the functional constraints at TT, and each
# macro takes the power that the requirements assume, as in sign-off.
if {$step eq "ir"} {
  set net_name $::env(NET)
  read_checkpoint $final_dir/final.odb TT [list $vt_main $vt_speed $vt_slow]
  read_spef $handoff_dir/${design}_TT.spef
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $handoff_dir/${design}_TT.spef

  set macro_watts {fakeram7_256x256 5e-3 fakeram_256x64 2e-3}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
  }

  set ir_dir $handoff_dir/ir
  file mkdir $ir_dir
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0
  tee -file $ir_dir/$net_name.rpt [list analyze_power_grid -net $net_name -voltage_file $ir_dir/$net_name.voltage.csv]
  set report [open $ir_dir/$net_name.rpt]
  set text [read $report]
  close $report
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop] || ![regexp {Percentage drop\s*:\s*(\S+)} $text -> percent]} {
    file delete $ir_dir/$net_name.rpt
    fail "no drop in the report of $net_name"
  }
  puts [format "%s: worst drop %.1f mV, %s%% of the supply" $net_name [expr {1000 * $drop}] $percent]
  exit
}

fail "unknown step $step"
