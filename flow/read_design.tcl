# Read libraries and design

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_cell.lef

# Read the slow corner of every flavour in use
foreach flavour $vt_flavours {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_cell.lib
