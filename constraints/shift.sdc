# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views exist at the typical corner only, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# boundary
# the hand-off timing view leaves the drivers out, because the timing model would count the
# driver into every arc from an input
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {ft_out_data* ft_out_valid}]

# shift mode holds the scan enable high, so every scan flop takes its scan input and every clock gate
# passes the clock
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# core ports, 30% of the shift period
set core [at_mean_arrival clk]
set core_in [get_ports {snd_tdata* snd_tvalid snd_tlast snd_tuser* ft_in_data* ft_in_valid fb_tready}]
set core_out [get_ports {snd_tready ft_out_data* ft_out_valid fb_tdata* fb_tvalid fb_tlast}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB ports, 30% of pclk
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 3000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 3000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains, 0 to 14 on clk and 15 on pclk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 3000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# crossings
# clk and pclk are asynchronous and no chain crosses between them: every path between them ends in a
# synchronizer or in data held under a synchronized handshake, so it is bounded to one core period of
# the functional mode and its hold check is dropped
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asynchronous pins that reach only the first stage of their own reset
# synchronizer. Each is launched from its own domain's clock so that the path is timed at all, then
# bounded like a crossing and relieved of its hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
