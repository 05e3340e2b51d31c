source [file join [file dirname [info script]] config.tcl]

set top $::env(TOP)
set_thread_count $threads

# timing views, the kit's units first so that the constraints read in ps and fF
proc read_timing_views {corners {vts {}}} {
  global vt_main vt_speed
  if {![llength $vts]} {
    set vts [list $vt_main $vt_speed]
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [liberty_files $corner $vts] [macro_liberty_files]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [liberty_files $corners $vts] [macro_liberty_files]] {
      read_liberty $lib
    }
  }
}

# the platform's wire estimates; M8 and M9 have none, which stops any drop analysis
proc set_parasitic_estimates {} {
  global platform m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}

proc read_checkpoint {odb corners {vts {}}} {
  read_db $odb
  read_timing_views $corners $vts
  set_parasitic_estimates
}

proc write_checkpoint {stage_dir name} {
  file mkdir $stage_dir
  write_db $stage_dir/$name.odb
  write_verilog $stage_dir/$name.v
}

# standard-cell masters of the speed flavour, kept out of repair until timing repair
proc speed_cells {} {
  global vt_speed
  return [get_lib_cells */*_ASAP7_75t_$vt_speed]
}
