# The delay chain is clock tree, not data, so repair must leave it alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/scripts/post_cts.tcl
