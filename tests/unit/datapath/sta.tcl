set top $::env(TOP)
set out $::env(OUT)

foreach lib [glob $::env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_verilog $out/$top.v
link_design $top

# ports are taken as flops of the neighbouring units
set inputs [delete_from_list [all_inputs] [get_ports clk]]

create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -pin QN $inputs
set_input_delay 60 -clock clk $inputs
set_output_delay 30 -clock clk [all_outputs]
set_load 2 [all_outputs]

# one report per kind of path
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set gate_enables [get_pins -hierarchical */ENA]

proc report_kind {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $paths] == 0} {
    puts [format "summary %-24s none" $name]
    return
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "summary %-24s arrival %6.1f ps  slack %6.1f ps" $name $arrival [get_property $path slack]]
  report_checks -from $from -to $to -path_delay max -digits 1
}

report_kind "input to output" $inputs [all_outputs]
report_kind "input to register" $inputs $register_data
report_kind "input to clock gate" $inputs $gate_enables
report_kind "register to register" $register_clocks $register_data
report_kind "register to clock gate" $register_clocks $gate_enables
report_kind "register to output" $register_clocks [all_outputs]
report_wns -digits 1
report_tns -digits 1
