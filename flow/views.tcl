# Hand-off views

source flow/settings.tcl
if {[info exists ::env(VIEW_BUILD)]} {
  set build_dir $::env(VIEW_BUILD)
}

# Choose the corner
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {![dict exists {slow SS fast FF} $corner]} {
  error "views: VIEW_CORNER must be slow or fast, not $corner"
}
set tag [dict get {slow SS fast FF} $corner]

# Choose the grade, whose files take its prefix, and the mode, functional unless VIEW_MODE names shift
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]
set grade_prefixes {1125 dpd_ 1228 dpd_1228_}
if {![dict exists $grade_prefixes $grade]} {
  error "views: VIEW_GRADE must be 1125 or 1228, not $grade"
}
set prefix [dict get $grade_prefixes $grade]
set grade_suffix [expr {$grade eq "1125" ? "" : "_$grade"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set mode_constraints [dict create func constraints/views$grade_suffix.sdc shift constraints/views_shift$grade_suffix.sdc]
if {![dict exists $mode_constraints $mode]} {
  error "views: VIEW_MODE must be func or shift, not $mode"
}
set model ${prefix}[expr {$mode eq "func" ? "" : "shift_"}][string tolower $tag]
puts "views: grade $grade, $mode mode, $corner corner ($tag)"

# Read the kit at this corner alone
# A session with both corners loaded gives the fast model the slow clock-to-output, so each corner has its own.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_cell.lef
foreach flavour $vt_flavours {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_cell.lib

# Read the final layout and its parasitics
set final_dir $build_dir/final
read_db $final_dir/dpd.odb
read_spef $final_dir/dpd.spef

# Read the view constraints behind the built tree
set ::clock_tree_built 1
set sdc_file [dict get $mode_constraints $mode]
source flow/read_constraints.tcl

# Report the slack that the model is taken from
set views_dir $build_dir/views
file mkdir $views_dir
puts "views: $grade $mode $corner setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

# Write the timing model, its library named after the file
write_timing_model -library_name $model -cell_name dpd $views_dir/$model.lib
puts "views: wrote $views_dir/$model.lib"

# Write the abstract once, from the functional slow session of 1.125 GS/s. Its obstructions still cover the pins,
# and make opens them before it joins the views.
if {$grade eq "1125" && $mode eq "func" && $corner eq "slow"} {
  file mkdir $build_dir/abstract
  write_abstract_lef $build_dir/abstract/dpd.lef
  puts "views: wrote $build_dir/abstract/dpd.lef"
}

# Write each mode's constraints from its slow session, with the port drivers of sign-off back in place
if {$corner eq "slow"} {
  if {![llength $::views_port_drivers]} {
    error "views: no set_driving_cell line found in the constraints"
  }
  foreach line $::views_port_drivers {
    eval $line
  }

  # Name the units after current_design, because write_sdc leaves them out
  set sdc_path $views_dir/$prefix$mode.sdc
  write_sdc -digits 3 $sdc_path
  set channel [open $sdc_path]
  set text [read $channel]
  close $channel
  set channel [open $sdc_path w]
  puts -nonewline $channel [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
  close $channel
  puts "views: wrote $sdc_path"
}
