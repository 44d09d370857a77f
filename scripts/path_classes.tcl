# Worst setup slack of each path class at the slow corner, on a placed or routed database
source flow/open.tcl
open_design $::env(INPUT) 0

# Once the tree is built, clocks propagate and port budgets count from it
set tree_built 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
foreach file $::env(SDC) {
  read_sdc $file
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set period [get_property [get_clocks clk] period]
set failures {}

# Worst path of a class, as slack, start and end; empty if none
proc worst_setup {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] [$path_end data_arrival_time]]
    }
  }
  return $worst
}

proc report_class {name args} {
  global failures period
  set worst [worst_setup {*}$args]
  if {![llength $worst]} {
    lappend failures "no timed path in class $name"
    return
  }
  lassign $worst slack start end arrival
  set slack [expr {1e9 * $slack}]
  puts [format "class %-12s %7.3f ns %6.1f%% of the period, arrival %6.3f ns  %s -> %s" $name $slack [expr {100.0 * $slack / $period}] [expr {1e9 * $arrival}] $start $end]
}

proc cell_pins {patterns direction} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts [format "period %.3f ns" $period]
set core_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
switch $level {
  sif_lane {
    # Accumulate step: into port A of both accumulators and the sum registers
    set accumulate_ends [concat [get_pins -quiet {accumulate/i_bank.macro/A_DIN* accumulate/q_bank.macro/A_DIN*}] [get_pins -quiet accumulate/sum_*/D]]
    report_class accumulate -to $accumulate_ends

    # Macro read: read data into the registers at the read pins
    report_class macro_read -from [get_cells -quiet *_bank.macro] -to [get_pins -quiet *_bank.b_data*/D]

    # Lane ports: chain hops and the south corridor
    report_class ports_in -from $core_inputs
    report_class ports_out -to [all_outputs]
  }
  sif_lane_accumulate {
    # The lane's accumulate step and macro read, and the slice's ports
    set accumulate_ends [concat [get_pins -quiet {i_bank.macro/A_DIN* q_bank.macro/A_DIN*}] [get_pins -quiet sum_*/D]]
    report_class accumulate -to $accumulate_ends
    report_class macro_read -from [get_cells -quiet *_bank.macro] -to [get_pins -quiet *_bank.b_data*/D]
    report_class ports_in -from $core_inputs
    report_class ports_out -to [all_outputs]
  }
  sif {
    # Macro read: image read data into the registers at the read pins
    report_class macro_read -from [get_cells -quiet u_image_out/*store.macro] -to [get_pins -quiet u_image_out/*store.q*/D]

    # Echo handshake: from the late echo inputs
    report_class echo -from [get_ports {echo_tvalid echo_tuser echo_tlast}]

    # Image loop: from the image store's read to its write, the weight and
    # square sums of the combiner beside it
    report_class image_loop -from [get_cells {u_combiner/read_pick* u_image_out/*}] -to [cell_pins {u_image_out/*/*} input]
    report_class combiner -to [cell_pins {u_combiner/*/*} input]

    # Corridor: the lanes' south pins, and the chain hops
    set corridor_in {rst_n lane_id* drn_hold bist_en bist_wr bist_rd bist_addr* bist_wdata bist_expect bist_clear}
    report_class corridor_in -to [get_pins [lmap pin $corridor_in {string cat u_lane*/ $pin}]]
    report_class corridor_out -from [get_pins {u_lane*/ping_done u_lane*/bist_fail*}]
    report_class hops_in -to [get_pins {u_lane*/ech_i_* u_lane*/drn_i_* u_lane*/scan_in*}]
    report_class hops_out -from [get_pins {u_lane*/ech_o_* u_lane*/drn_o_* u_lane*/scan_out*}]
  }
}
report_class all

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL path_classes: $failure"
  }
  exit 1
}
puts "PASS path_classes: [get_property [get_clocks clk] period] ns"
