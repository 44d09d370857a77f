# Timing repair helpers shared by the stages

# Buffers that setup repair strung in chains: every rebuffer cell whose input
# comes from another rebuffer cell, or whose only load is one. repair_timing
# can string dozens of them on a side path and then fail on the path they
# lengthen.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 \
          && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
          dict set chained [$inst getName] 1
          dict set chained [[[lindex $loads 0] getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $chained]
}

# Removes the chains, if any, and says how many cells went. remove_buffers
# with no argument would strip every buffer, the clock tree's too, so it is
# called only with names.
proc remove_rebuffer_chains {} {
  set names [rebuffer_chains]
  puts "repair: [llength $names] chained rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
