yosys -import

set top $::env(DESIGN_NAME)

# cell views
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# design as elaborated by read_slang
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# read_slang copies a black box's local parameters onto its instances, and the
# netlist reader of OpenROAD takes no parameters on a macro
foreach box $::env(SYNTH_BLACKBOXES) {
  foreach line [split [tee -q -s result.string dump =$box] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$box
    }
  }
}

# The units stay modules, so that the floorplan can find their cells by name,
# and everything below a unit is flattened into it. read_slang names the
# module of each instance NAME$PATH.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module ${module}\$*
}
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:

# Clock gates are inferred from the single-bit enable flops, so that the
# minimum size counts flops and not buses. Flops with a synchronous reset
# keep their enable mux.
set placed_gates [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Every inferred gate takes its test enable from scan_en, so that shift
# clocks every register whatever the functional enables hold. A unit without
# a scan_en port gets one, joined to the top's port.
set gated_modules {}
foreach gate [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"] {
  if {$gate in $placed_gates} continue
  lassign [split $gate /] module cell
  if {$module ni $gated_modules} {
    lappend gated_modules $module
  }
}
foreach module $gated_modules {
  if {$module ne $top && [tee -q -s result.string select -list $module/w:scan_en] eq ""} {
    add -input scan_en 1 $module
    set instances [split [string trim [tee -q -s result.string select -list $top/t:$module]] "\n"]
    yosys cd $top
    foreach instance $instances {
      connect -port [lindex [split $instance /] 1] scan_en scan_en
    }
    yosys cd ..
  }
  set gates [split [string trim [tee -q -s result.string select -list $module/t:ICG*]] "\n"]
  yosys cd $module
  foreach gate $gates {
    if {$gate in $placed_gates} continue
    connect -port [lindex [split $gate /] 1] SE scan_en
  }
  yosys cd ..
}
select -clear
hierarchy -check -top $top

opt -purge
yosys rename -wire t:\$_*DFF*

# flip-flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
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
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $top {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
