# Frees one input of the first spare cell (openroad -exit, INPUT and OUTPUT databases): scripts/spares.tcl must fail on OUTPUT
read_db $::env(INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        puts "freed [$inst getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        write_db $::env(OUTPUT)
        exit 0
      }
    }
  }
}
error "no spare cell with an input"
