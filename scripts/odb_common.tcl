# Database procedures of the project's own layout checks
source scripts/check_common.tcl

proc open_input {check} {
  require_env $check INPUT
  require_file $check $::env(INPUT)
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    check_fail $check "no block in $::env(INPUT)"
  }
  return $block
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inst_center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc box_distance {x y x0 y0 x1 y1} {
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# The kit's flip-flops, plain and scan
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Buffers and inverters on clock nets that drive no flop and no macro, which
# leaves the leaf buffers out and keeps the root, trunk and branch levels.
proc clock_trunk_buffers {block} {
  set trunk {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set clocked 0
    set output NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        set output $net
      }
    }
    if {!$clocked || $output eq "NULL"} {
      continue
    }
    set sinks 0
    foreach load [$output getITerms] {
      set other [$load getInst]
      if {$other ne $inst && ([is_flop $other] || [[$other getMaster] isBlock])} {
        incr sinks
      }
    }
    if {!$sinks} {
      lappend trunk $inst
    }
  }
  return $trunk
}
