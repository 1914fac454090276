# The final stage has copied 5_route.odb to 6_1_fill.odb. It is removed
# first, so that a failed ECO leaves no database for 6_report.
file delete $::env(RESULTS_DIR)/6_1_fill.odb
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [file dirname [info script]]/eco.tcl \
  >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
  utl::error FLW 9611 "eco: no 6_1_fill.odb was written"
}

