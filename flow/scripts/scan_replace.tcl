set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin, with SE on scan_en and SI left for the stitch
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      utl::error FLW 9101 "[$inst getName] is a $master_name, which has no scan replacement"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 9102 "no scan flop for $master_name"
  }

  # the masters differ in pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  $inst rename "${name}.replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}
utl::info FLW 9103 "$replaced flops replaced by scan flops"

# inferred and instantiated clock gates alike must pass the clock in shift
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 9104 "clock gate [$inst getName] has its test enable off scan_en"
  }
}
