# Scan flop swap and chain stitching on the database

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every flop of the pairs' first kind becomes its scan twin under the same
# name, with its data, clock and reset kept and the enable on scan_en.
proc scan_swap_flops {} {
  global scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $scan(enable)]
  set swapped 0
  foreach {plain twin} $scan(flop_pairs) {
    set twin_master [$db findMaster $twin]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $plain} {
        continue
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin_master $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $enable
      incr swapped
    }
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

proc scan_flops {} {
  global scan
  set twins {}
  foreach {plain twin} $scan(flop_pairs) {
    lappend twins $twin
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage is followed by the flop that its output feeds,
# so that no chain ends on a first stage and that stage feeds nothing else.
proc scan_units {flops} {
  global scan
  set units {}
  set taken [dict create]
  foreach inst $flops {
    set first 0
    foreach pattern $scan(synchronizers) {
      if {[string match $pattern [$inst getName]]} {
        set first 1
      }
    }
    if {!$first} {
      continue
    }
    set unit [list $inst]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
        lappend unit [$iterm getInst]
      }
    }
    if {[llength $unit] != 2} {
      error "synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    lappend units $unit
    dict set taken [lindex $unit 0] 1
    dict set taken [lindex $unit 1] 1
  }
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Chains are cut from the flops in bands from south to north, and each band
# is walked west to east in columns, up and down in turn, so that chain k
# runs from scan_in[k] on the west edge to scan_out[k] on the east edge.
proc scan_stitch_chains {column_um} {
  global scan
  set block [ord::get_db_block]
  set units [scan_units [scan_flops]]
  set count [llength $units]
  set by_height {}
  foreach unit $units {
    lappend by_height [list [lindex [inst_center [lindex $unit 0]] 1] $unit]
  }
  set by_height [lsort -real -index 0 $by_height]
  set column [ord::microns_to_dbu $column_um]
  set lengths {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $count / $scan(chains)}]
    set last [expr {($chain + 1) * $count / $scan(chains) - 1}]
    set walk {}
    foreach item [lrange $by_height $first $last] {
      set unit [lindex $item 1]
      lassign [inst_center [lindex $unit 0]] x y
      set index [expr {$x / $column}]
      set key [expr {$index % 2 == 0 ? $y : -$y}]
      lappend walk [list $index $key $unit]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]

    set previous [scan_port_net "$scan(inputs)\[$chain\]"]
    set length 0
    foreach item $walk {
      foreach inst [lindex $item 2] {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[string map {[ _ ] {} / _} [$inst getName]]"]
          [$inst findITerm Q] connect $previous
        }
        incr length
      }
    }
    scan_drive_output "$scan(outputs)\[$chain\]" $previous
    lappend lengths $length
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

# The RTL ties scan outputs low; the tie cell gives way to the chain's last flop.
proc scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set ties {}
    set loads 0
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }

  # A flop that already drives a port reaches the scan output through a buffer.
  if {[llength [$net getBTerms]] > 0} {
    set driver [lindex [$net getITerms] 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_buffer_[string map {[ _ ] {}} $port]"]
    set origin [[$driver getInst] getOrigin]
    $buffer setOrigin {*}$origin
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_net_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm X] connect $net
  }
  $bterm connect $net
}
