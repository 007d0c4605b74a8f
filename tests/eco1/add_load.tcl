# Base layout with one more load on the dac_q select

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/final/dpd.odb
set block [ord::get_db_block]

# Find blank_copy[1] and the spare inverter that takes its QN
set copy_q ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_output_stage.blank_copy\[1\]\$_DFF_P_"} {
    set copy_q $inst
  }
}
if {$copy_q eq ""} {
  error "add_load: no register u_output_stage.blank_copy\[1\]"
}
set net [[$copy_q findITerm QN] getNet]
set spare [$block findInst $::env(FAULT_SPARE)]
if {$spare eq "NULL"} {
  error "add_load: no instance $::env(FAULT_SPARE)"
}

# Move the spare's input from its tie to the select net
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net
puts "add_load: [$spare getName]/A moved to [$net getName], which now has [llength [$net getITerms]] pins"

file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/dpd.odb
