# Technology, cells and macros at the slow and fast corners

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs are characterized at -55 C for the fast corner
foreach macro $macros {
  read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}
foreach {slow fast} $block_libs {
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}
