read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set channel [open $::env(HANDOFF_REFERENCE) w]
puts $channel "block [$block getName]"
puts $channel [format "die %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $micron}
}]]
set count 0
foreach bterm [$block getBTerms] {
  puts $channel "pin [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
  incr count
}
close $channel

if {$count == 0} {
  error "reference: [$block getName] has no pins"
}
puts "reference: [$block getName], $count pins, die [$die dx] x [$die dy] at $micron per um"
