# Read-back of both levels' LEF abstracts and Liberty in OpenROAD (openroad -exit scripts/handoff/abstracts.tcl)
source flow/kit.tcl
source scripts/check_common.tcl

set check "handoff abstracts"
require_env $check HANDOFF
set handoff $::env(HANDOFF)
set levels {sif_lane sif}
set corners {slow typ fast}
foreach level $levels {
  require_file $check $handoff/$level.lef
  foreach corner $corners {
    require_file $check $handoff/${level}_$corner.lib
  }
}

# Kit views
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [kit_macro_view $macro lef]
}

# Hand-off views, with every message kept
utl::redirectStringBegin
set failed [catch {
  foreach level $levels {
    read_lef $handoff/$level.lef
  }
  foreach level $levels {
    foreach corner $corners {
      read_liberty $handoff/${level}_$corner.lib
    }
  }
} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $messages]
if {$failed && ![llength $warnings]} {
  check_fail $check $error
}
if {[llength $warnings]} {
  check_fail $check "[llength $warnings] warnings or errors reading the views, first: [lindex $warnings 0]"
}

# Every level a block macro whose pins are the Liberty cell's at each corner
set db [ord::get_db]
foreach level $levels {
  set master [$db findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    check_fail $check "$level.lef gives no block macro $level"
  }
  set lef_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  puts [format "$check: %s %.2f x %.2f um, %d pins" $level [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]
  foreach corner $corners {
    set library ${level}_$corner
    set cell [get_lib_cells -quiet $library/$level]
    if {$cell eq ""} {
      check_fail $check "${level}_$corner.lib has no cell $level in library $library"
    }
    # Liberty lists a bus and its bits, LEF the bits alone.
    set lib_pins {}
    foreach pin [get_lib_pins -quiet $library/$level/*] {
      if {![$pin is_bus]} {
        lappend lib_pins [get_name $pin]
      }
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} {
      set only_lef [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
      set only_lib [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
      check_fail $check "$level pins differ between LEF and ${level}_$corner.lib: LEF alone [lrange $only_lef 0 9], Liberty alone [lrange $only_lib 0 9]"
    }
  }
}

puts "PASS $check: [join $levels {, }] at [join $corners {, }]"
