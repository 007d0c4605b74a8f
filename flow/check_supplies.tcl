# Check supplies

global_connect
foreach supply {VDD VSS} {
  check_power_grid -net $supply -floorplanning
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "power: $floating supply pins are unconnected"
}
puts "power: every supply pin is connected"
