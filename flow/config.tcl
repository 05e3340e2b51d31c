# design
set design tomball_snd
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root/build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sdc_func $root/constraints/func.sdc
set sdc_shift $root/constraints/shift.sdc

# stage folders
set synth_dir $build_dir/synth
set floorplan_dir $build_dir/floorplan
set scan_dir $build_dir/scan
set pdn_dir $build_dir/pdn
set place_dir $build_dir/place

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_main L
set vt_speed SL
# the slow flavour serves only the hold swaps on the routed block
set vt_slow R
set vt_names {L LVT SL SLVT R RVT}
set macro_masters {fakeram7_256x256 fakeram_256x64}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set flop_scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set timing_corners {SS}

# M8 and M9 resistance from the extraction rules; the platform gives them none
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# the platform's bars, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc cell_lefs {} {
  global platform vt_main vt_speed vt_slow macro_masters
  set files {}
  foreach vt [list $vt_main $vt_speed $vt_slow] {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend files $platform/lef/$macro.lef
  }
  return $files
}

# corner is SS, TT or FF
proc liberty_files {corner vts} {
  global lib_dir vt_names
  set files {}
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_liberty_files {} {
  global lib_dir macro_masters
  set files {}
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# synth
set synth_corner SS
set synth_clock_ps 1000
# the flow's script named for area is the one that maps for delay, then buffers and sizes against -D
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# floorplan
set utilization 0.52
set aspect_ratio 1.3
# outline fixed at RTL freeze
set core_width 252.720
set core_height 194.400
# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4/M5 tracks (0.048)
set core_margin 2.16
set grid_x 0.432
set grid_y 2.16
set macro_halo 2.0
set channel_width 24.0
set fifo_channel_width 12.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set ft_pin_pitch 0.144
set pin_pitch 0.192

# scan
set scan_chains_core 15
set scan_chains_apb 1
set scan_gate_cell AND2x2_ASAP7_75t_L
set sync_first_stage *first_stage*

# pdn
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set sram_m5_width 0.12
set sram_m5_pitch 2.16
# where placement puts the register file, west of centre in the engine band, as fractions of the core
set regfile_region {0.16 0.48 0.56 0.74}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# route
set min_signal_layer M2
set max_signal_layer M7
set supply_top_layers {M8 M9}
set route_dir $build_dir/route
# sign-off times hold at TT as well, where the store's scan paths missed by more than at SS
set route_corners {SS TT FF}
# repair ahead of the one detailed route, with margins (ps, and percent of the slew limit) for what
# the routed wires add to the global route's estimate; on r23's layout, hold at FF came out up to
# 20 ps worse once extracted on paths that met it at global route
set route_setup_margin 20
set route_slew_margin 20
set route_hold_margin 25
# Scan inputs keep less: their hold slack at global route and once extracted agreed within 5 ps on
# 95% of them in run r25, against about 30 ps on data inputs, and at 25 ps most scan paths took a
# hold cell that they did not need (run r27)
set route_scan_hold_margin 15
# the last pass, on the final global route, where the estimate is within about 5 ps of extraction
set route_final_hold_margin 10
# The scan inputs of chains 0 to 14 reach their first flop by a bare wire, whose hold moved by up to
# 16 ps from the final global route to extraction in run r39; that pass holds their minimum input
# delay this much early
set route_scan_port_hold_extra 20
set min_clock_layer M4
# capacity held back per layer in global routing: more on M2 and M3, which carry the pin access
set layer_adjustment {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set droute_iterations 64
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# place
set place_density 0.62
set place_timing_driven 1
set max_displacement {80 40}

# cts
set cts_dir $build_dir/cts
set cts_corners {SS FF}
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# clock gates from the smallest size up, until the gated clock's slew at SS is within the limit (ps)
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_gate_slew_limit 60
# leaf nets within these limits (ps, SS) of the registers' mean arrival; a delay buffer adds about a step
set leaf_early_limit 15
set leaf_late_limit 30
set leaf_delay_step 30
set leaf_rounds 6
set leaf_delay_cell BUFx4_ASAP7_75t_L
# a leaf whose registers spread wider than this (um) is split
set leaf_span_limit 25
# SRAM clocks lead the registers' mean arrival by this much (ps, SS), within the tolerance after the
# tap rounds and within the limit once the tree is finished
set sram_clock_lead 80
set sram_clock_tolerance 15
set sram_clock_lead_limit 40
set sram_clock_rounds 4
# a branch's first estimate: both buffers, and so much a micron of wire from the tap; the wire also
# counts against a tap by its weight
set sram_clock_branch_delay 45
set sram_clock_wire_delay 0.2
set sram_clock_wire_weight 0.25
set sram_clock_tap_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
# port registers within these limits (ps) of the mean clock arrival, early and late
set port_early_limit 15
set port_late_limit 25
# Registers fed from an input port are clocked early, since an input's hold check sets its minimum
# delay of 0 against their clock and the late derate (ps from the mean at SS). A hold cell gives
# about 2.5 ps at SS for each ps at FF, so a late input register costs setup: with the window at
# -15 to 0 the feedthrough inputs missed setup by 65 ps at global route (run r28), and at -30 to
# -10 they met it with the input registers 35 ps ahead at most, inside the 50 ps limit (run r29).
set port_input_window {-30 -10}
# tree buffers farther than this (um) from the centre of their loads move there
set clock_buffer_offset_limit 30
set port_rounds 8
# a delay buffer drives every early register of its leaf, up to 20, and a BUFx2 gave them 62.5 ps of
# clock slew at TT (run r25)
set port_delay_cell BUFx4_ASAP7_75t_L
# Delay per buffer (ps, SS) that sets how many go on an early register's clock. The leaf balance
# counts 30 for the same cell, and at 20 the alignment of run r27 left 626 registers late.
set port_delay_step 30.0
# A late register moves up to its leaf buffer's input net only where that net's driver lies within
# this distance (um). In run r39 registers of the FIFO moved onto a net driven from 149 um away,
# whose far end had 93.7 ps of clock slew at TT once extracted, against a limit of 60.
set port_raise_reach 30
# margins in ps: hold at FF covers the extracted wires that placement estimates miss
set setup_margin 20
set hold_margin 15
# hold repair may add buffers up to this share of the instances; the stock 20% ran out on the scan
# paths between branches of the tree
set hold_buffer_percent 40

# eco
set eco_dir $build_dir/eco
# sign-off times hold at TT as well, where the store's scan paths missed by more than at SS
set eco_corners {SS TT FF}
set eco_setup_margin 10
# percent of the slew limit
set eco_slew_margin 10
# port registers again, with extracted wires: routing moved them up to 20 ps beyond the estimate
set eco_port_early_limit 30
set eco_port_late_limit 35
set eco_port_input_window {-45 -5}
set eco_hold_margin 10

# swap
# the routed block that the swaps start from, the route stage's unless the flow runs an eco route
set swap_input [expr {[info exists ::env(SWAP_INPUT)] ? [file normalize $::env(SWAP_INPUT)] : "$build_dir/route/route.odb"}]
# same-footprint swaps to the speed flavour on the routed block, until setup and slew clear these
# margins (ps) with hold through each swapped cell above its own
set swap_corners {SS TT FF}
set swap_setup_margin 10
set swap_slew_limit 320
set swap_slew_margin 15
set swap_hold_margin 10
set swap_rounds 4
# hold misses on the routed block go to the slow flavour, where setup through the cell keeps its margin
set swap_hold_target 5
set swap_excluded_masters {DFF* SDF* ICG* DHL* DLL* TAP* FILLER* DECAP* TIE*}

# finish
set final_dir $build_dir/final
set finish_corners {SS}

# reports
set regfile_entries {u_engine.u_regfile.entry_data*}
set regfile_read_addresses {u_engine.u_sequencer.read_addr*}
set regfile_write_ports {u_engine.u_sequencer.write_addr* u_engine.u_sequencer.write_enable* u_engine.u_sequencer.write_source*}
set cordic_inputs {u_engine.u_vectoring.input_* u_engine.u_rotation_real.input_* u_engine.u_rotation_imaginary.input_*}
set cordic_outputs {u_engine.u_vectoring.out_* u_engine.u_rotation_real.out_* u_engine.u_rotation_imaginary.out_*}
set speed_share_limit 0.32
