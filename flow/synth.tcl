yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, flat
# adders are left to the kogge-stone carry map and abc: the kit's full adder is slow at ss
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc
chformal -remove
delete {t:$print}
opt -purge

# readable flop names for equivalence: one wire a bit, flops named after their outputs
splitnets
yosys rename -wire t:*DFF*

# flops: the kit's lvt d flop with qn only, so every flop has a scan twin
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

# logic mapped for delay at the clock period
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
tee -o $reports/synth_stat.json stat -json {*}$lib_args -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
