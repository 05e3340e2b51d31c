yosys -import
source [file join [file dirname [info script]] config.tcl]

set top $::env(TOP)
set rtl_files $::env(RTL_FILES)
file mkdir $synth_dir

# kit views
set cell_libs [liberty_files $synth_corner $vt_main]
foreach lib [concat $cell_libs [macro_liberty_files]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang --threads $threads -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis as its own steps. -keepdc keeps every register whose first value is
# unknown, and -nordff merges no register into a table's read port, so every RTL register keeps a
# named flop for the register check.
yosys proc
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
opt -purge -keepdc

# flops keep the name of the register they hold, module ports split so that a flop driving one
# gets its bit's name too
splitnets -ports A:top %n
yosys rename -wire t:*DFF*

# flops and gates
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $cell_libs *SEQ*] {*}$dont_use_args
opt

setundef -zero

set constraints [open $synth_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -script $abc_script {*}$abc_libs {*}$dont_use_args -constr $synth_dir/abc.constr -D $synth_clock_ps

opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# cells by module, before the hierarchy goes
set stat_libs {}
foreach lib [concat $cell_libs [macro_liberty_files]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $synth_dir/cells_by_module.txt stat -hierarchy {*}$stat_libs

# flat netlist
flatten
opt_clean -purge
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge

tee -q -o $synth_dir/cells.txt stat {*}$stat_libs
tee -q -o $synth_dir/check.txt check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $synth_dir/synth.v
