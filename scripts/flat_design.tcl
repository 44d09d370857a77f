# Flat design in sta from every level's netlist and SPEF, for the project's own timing scripts

source flow/kit.tcl
source scripts/check_common.tcl

proc corner_spef {pattern corner} {
  return [string map [list "{corner}" $::kit(corner_name,$corner)] $pattern]
}

# One corner: TOP, NETLISTS (blocks first), SPEF, and BLOCKS with BLOCK_SPEF
# for a top; SPEF paths hold {corner}.
proc read_flat_design {check corner} {
  require_env $check {TOP NETLISTS SPEF SDC}
  set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
  if {[llength $blocks]} {
    require_env $check BLOCK_SPEF
  }
  set spefs [list {} [corner_spef $::env(SPEF) $corner]]
  foreach block $blocks {
    lappend spefs $block [corner_spef $::env(BLOCK_SPEF) $corner]
  }
  foreach path [concat $::env(NETLISTS) $::env(SDC)] {
    require_file $check $path
  }
  foreach {block path} $spefs {
    require_file $check $path
  }

  # Views
  read_liberty [kit_cell_lib $corner]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty [kit_macro_view $macro lib $corner]
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design $::env(TOP)]} {
    check_fail $check "cannot link $::env(TOP)"
  }
  foreach block $blocks {
    if {[get_cells -quiet $block] eq ""} {
      check_fail $check "no instance $block in $::env(TOP)"
    }
  }

  # Parasitics, constraints, then parasitics again
  # The SPEF is read once more after the SDC because OpenSTA times a load set
  # after the parasitics wrongly until they are read again. The first reading
  # lets the port budgets find the mean clock arrival on the extracted tree.
  read_flat_spefs $spefs
  set ::clock_tree_built 1

  # The blocks' inputs are cut while the SDC finds its reference, because sign-off, with each
  # block as a Liberty view, counts the port budgets from the top's own registers alone.
  set inputs {}
  foreach block $blocks {
    set inputs [concat $inputs [get_pins -filter "direction == input" $block/*]]
  }
  if {[llength $inputs]} {
    set_disable_timing $inputs
  }
  foreach path $::env(SDC) {
    read_sdc $path
  }
  if {[llength $inputs]} {
    unset_disable_timing $inputs

    # The delays are found before the parasitics are read again. A second
    # reading adds to the network of a net that no delay calculation has used
    # since the first, which left the blocks' nets with twice their wire load.
    sta::find_delays
  }
  set_propagated_clock [all_clocks]
  read_flat_spefs $spefs
}

proc read_flat_spefs {spefs} {
  foreach {block path} $spefs {
    if {$block eq ""} {
      read_spef $path
    } else {
      read_spef -path $block $path
    }
  }
}

# A loaded net left without parasitics would time as an ideal wire. The
# report gives each driver on a line with one space and, under a partly
# annotated driver, its loads without parasitics with two. Drivers without
# loads (unused macro outputs, spares) are listed too, and pass. The result
# is a list of driver and load names.
proc unannotated_loads {check} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report] || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
    check_fail $check "cannot read report_parasitic_annotation"
  }
  set missing {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "whole" : "part"}]
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^( +)(\S+)$} $line -> indent name]} {
      check_fail $check "cannot read report_parasitic_annotation line '$line'"
    }
    if {[string length $indent] == 1} {
      set driver $name
      if {$section eq "whole"} {
        foreach load [flat_loads $check $name] {
          lappend missing [list $driver [get_full_name $load]]
        }
      }
    } elseif {$section eq "part"} {
      if {[get_ports -quiet $name] ne "" || [flat_pin $check $name] ne ""} {
        lappend missing [list $driver $name]
      }
    }
  }
  return $missing
}

# A leaf pin, or "" for a hierarchical one
proc flat_pin {check name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    check_fail $check "cannot find $name of report_parasitic_annotation"
  }
  return [expr {[$pin is_hierarchical] ? "" : $pin}]
}

# Leaf input pins and output ports on the net of a driver pin or input port
proc flat_loads {check name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    flat_pin $check $name
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![$load is_hierarchical]} {
      lappend loads $load
    }
  }
  return $loads
}

# Latest rise at a pin after a clock's edge (the named clock's, or any
# clock's), or "" where no clock arrives. An inverted branch counts from the
# clock's fall.
proc rise_arrival {pin {clock_name ""}} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] || ($clock_name ne "" && $clock ne $clock_name)} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}
