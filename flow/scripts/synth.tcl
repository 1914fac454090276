yosys -import

set top $::env(DESIGN_NAME)

# cell views
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# design as elaborated by read_slang
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# generic synthesis, flat, with memories as flip-flops
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check

# inferred clock gates
set placed_gates [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# every inferred gate takes its test enable from scan_en, so that shift
# clocks every register whatever the functional enables hold
set gates [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]
yosys cd $top
foreach gate $gates {
  if {$gate in $placed_gates} continue
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd ..

opt -purge
yosys rename -wire t:\$_*DFF*

# flip-flops; scan flops and clock gates come only from the scan
# replacement and from clockgate
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) SDF* ICG*] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB_FILE) {*}$dont_use
opt

# logic
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(LOGIC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

set logic_libs {}
foreach lib $::env(LOGIC_LIB_FILES) {
  lappend logic_libs -liberty $lib
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$logic_libs {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

# constants and feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(LOGIC_BUFFER_CELL_AND_PORTS)

# reports
set stat_libs {}
foreach lib $::env(LIB_FILES) {
  lappend stat_libs -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
