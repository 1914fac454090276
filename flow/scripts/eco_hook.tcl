# The final stage has copied 5_route.odb to 6_1_fill.odb. It is removed
# first, so that a failed ECO leaves no database for 6_report. The ECO runs
# in sessions of its own (flow/scripts/eco.tcl): a first round, and a second
# one for hold when the first round asks for it.
file delete $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {eco_second_round eco_before.txt eco_first.txt 6_1_fill_eco_first.odb} {
  file delete $::env(RESULTS_DIR)/$name
}
set eco [file dirname [info script]]/eco.tcl
set ::env(ECO_ROUND) 1
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $eco >@ stdout 2>@ stderr
if {[file exists $::env(RESULTS_DIR)/eco_second_round]} {
  set ::env(ECO_ROUND) 2
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $eco >@ stdout 2>@ stderr
}
unset ::env(ECO_ROUND)
if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
  utl::error FLW 9611 "eco: no 6_1_fill.odb was written"
}
