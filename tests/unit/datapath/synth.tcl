yosys -import

set root $::env(ROOT)
set top $::env(TOP)
set out $::env(OUT)
set libs [glob $::env(LIB_DIR)/*.lib]
set sequential [glob $::env(LIB_DIR)/*SEQ*.lib]
set combinational [glob $::env(LIB_DIR)/*_{SIMPLE,INVBUF,AO,OA}_*.lib]

foreach lib $libs {
  read_liberty -lib $lib
}
read_slang $root/rtl/$top.sv $root/rtl/clock_gate.sv --top $top
hierarchy -check -top $top
# the generic abc pass inside synth turns prefix adders into ripple chains, so mapping is left to
# the delay-driven script of the flow
synth -flatten -noabc -top $top

# kit cells as in the flow, without scan flops and drives below x1
set small_cells {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
dfflibmap -liberty [lindex $sequential 0] {*}$small_cells -dont_use SDF*
set liberty_arguments {}
foreach lib $combinational {
  lappend liberty_arguments -liberty $lib
}
set constraints [open $out/$top.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D 1000 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/$top.abc.constr {*}$liberty_arguments {*}$small_cells
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/$top.stat stat -liberty [lindex $sequential 0] {*}$liberty_arguments
write_verilog -noattr $out/$top.v
