# Scan flop swap

# Replace each DFFHQN by the SDFH of the same size and flavour, keeping name, place and nets.
# The masters differ in pin count, so odb cannot swap them in place.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> size suffix]} continue
  set scan_master [$db findMaster SDFH${size}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH${size}_${suffix} for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Stop if a flop without a scan twin is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to SDFH"
source flow/check_supplies.tcl
