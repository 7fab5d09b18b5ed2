# MACROS
# The SRAMs have a typical view only, which serves every corner. The tile has
# a Liberty view a corner, written from its placed database.
set sram_masters {fakeram7_256x256 fakeram7_64x256}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
foreach corner $corners {
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [format $::env(TILE_LIB) $corner]
}
