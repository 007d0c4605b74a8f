# Read libraries at the slow and fast corners

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_cell.lef

# Give the SRAM its one typical view at both corners, which the constraints derate by 10%
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour $vt_flavours {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_cell.lib
}
