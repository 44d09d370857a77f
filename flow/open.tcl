# Design, views and constraints for an OpenROAD stage

source flow/kit.tcl
set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

# Hardened levels that this level instantiates, with their views in block_view
proc hardened_blocks {} {
  global settings
  if {[info exists settings(blocks)]} {
    return $settings(blocks)
  }
  return {}
}

proc open_design {input {constraints 1}} {
  global level kit settings
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach macro $settings(macros) {
      read_lef [kit_macro_view $macro lef]
    }
    foreach block [hardened_blocks] {
      read_lef $::block_view($block,lef)
    }
    read_verilog $input
    link_design $level
  }

  define_corners {*}$kit(corners)
  foreach corner $kit(corners) {
    read_liberty -corner $corner [kit_cell_lib $corner]
    foreach macro $settings(macros) {
      read_liberty -corner $corner [kit_macro_view $macro lib $corner]
    }
    foreach block [hardened_blocks] {
      if {[info exists ::block_view($block,$corner)]} {
        read_liberty -corner $corner $::block_view($block,$corner)
      }
    }
  }

  source $kit(platform)/setRC.tcl
  if {!$constraints} {
    return
  }

  # The messages of read_sdc are kept, so that a check can fail on them.
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC)} error]
  set ::sdc_messages [utl::redirectStringEnd]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $error
  }
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}
