# Removes every decap cell (openroad -exit, INPUT and OUTPUT databases): scripts/decap_share.tcl must fail on OUTPUT
read_db $::env(INPUT)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed decap cells"
write_db $::env(OUTPUT)
