# Kit views, shared by Yosys and OpenROAD

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(corners) {slow fast typ}
set kit(corner_name,slow) slow_1p08V_125C
set kit(corner_name,fast) fast_1p32V_m40C
set kit(corner_name,typ) typ_1p20V_25C
set kit(macro_corner,slow) slow_1p08V_125C
set kit(macro_corner,fast) fast_1p32V_m55C
set kit(macro_corner,typ) typ_1p20V_25C

proc kit_cell_lib {corner} {
  return $::kit(platform)/lib/sg13g2_stdcell_$::kit(corner_name,$corner).lib
}

# A macro's views lie beside the kit's memories, or else in the platform.
# The kit's own copies come first, because the platform's Liberty of the 1P
# memories gives max_capacitance in farads (6.4e-14), which stops repair_design
# (RSZ-0169).
proc kit_macro_view {macro kind {corner slow}} {
  set folders [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $::kit(platform)]
  foreach folder $folders {
    if {$kind eq "lef"} {
      set path $folder/lef/$macro.lef
    } else {
      set path $folder/lib/${macro}_$::kit(macro_corner,$corner).lib
    }
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $macro"
}
