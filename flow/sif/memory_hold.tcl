# Hold delay cells on the image memories' inputs

# The memories want 0.85 to 1.03 ns of hold at their inputs at the slow
# corner, more than the tree's spread leaves, so every driven input gets a
# delay cell beside its pin before repair. Tied inputs and clocks get none.
proc memory_hold_cells {} {
  global place
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $place(hold_macros) [$master getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *CLK $pin]} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $place(hold_cell) -net [get_nets [$net getName]] \
        -load_pins [get_pins "[$inst getName]/$pin"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name memory_hold_$added -net_name memory_hold_net_$added
      incr added
    }
  }
  puts "memory hold cells: $added"
}
