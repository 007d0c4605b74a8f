# Synthesis of dpd

# Words: threads, output folder, constraints, the H parameter, then the RTL files
lassign $argv threads out sdc neurons
set sources [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads
file mkdir $out

# Read the slow corner, LVT first, then RVT and SLVT, with the SRAM last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Bar the platform's weak cells, latches, scan flops and every flop without a scan twin.
# DFFHQx4 is the only flop with a Q pin and has no twin, so every register must map to DFFHQNx1 to x3,
# which the layout swaps for SDFH of the same size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers by name and polarity, replicas included, so that fanout copies and equivalence survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top dpd -parameter H=$neurons {*}$sources
link_design

# Let the constraints read the sign-off helper from the folder that their own source line names
set helper_dir [pwd]
foreach sdc_file [glob [file dirname $sdc]/*.sdc] {
  set handle [open $sdc_file]
  if {[regexp {\nsource\s+(/\S+)} [read $handle] -> helper]} {
    set helper_dir [file dirname $helper]
  }
  close $handle
}
read_sdc -read_dir $helper_dir $sdc

# Keep every instantiated clock gate, enabled or not
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist -flat $out/dpd.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
report_self_check > $out/self_check.txt
