set readback_faults 0

proc readback_fault {message} {
  global readback_faults
  incr readback_faults
  if {$readback_faults <= 20} {
    puts "readback: $message"
  }
}

proc readback_fail {message} {
  puts "readback: $message"
  puts "readback: FAIL"
  exit 1
}

proc readback_end {view} {
  global readback_faults
  if {$readback_faults} {
    puts "readback: $readback_faults faults in $view"
    puts "readback: FAIL"
    exit 1
  }
  puts "readback: PASS $view"
}

# block, die, width, height, and pins as {name {direction use}}
proc read_reference {path} {
  global reference
  set reference(pins) {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      block { set reference(block) [lindex $line 1] }
      die {
        lassign [lrange $line 1 end] x0 y0 x1 y1
        set reference(width) [expr {$x1 - $x0}]
        set reference(height) [expr {$y1 - $y0}]
      }
      pin { dict set reference(pins) [lindex $line 1] [lrange $line 2 3] }
      "" {}
      default { readback_fail "unknown line in $path: $line" }
    }
  }
  close $channel
  if {![info exists reference(block)] || ![info exists reference(width)] || ![dict size $reference(pins)]} {
    readback_fail "$path lacks the block, its die or its pins"
  }
}

# found as {name {direction use}}, against the reference
proc compare_pins {found} {
  global reference
  dict for {name expected} $reference(pins) {
    if {![dict exists $found $name]} {
      readback_fault "pin $name ($expected) is missing"
    } elseif {[dict get $found $name] ne $expected} {
      readback_fault "pin $name is [dict get $found $name] in the view, $expected in the routed database"
    }
  }
  dict for {name seen} $found {
    if {![dict exists $reference(pins) $name]} {
      readback_fault "pin $name ($seen) is not in the routed database"
    }
  }
}
