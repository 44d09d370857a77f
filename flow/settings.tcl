# Prints the named settings arrays of a level, for the stage hashes (tclsh)
lassign $argv level
source flow/$level/settings.tcl
foreach name [lrange $argv 1 end] {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "$name\($key\) [set ${name}($key)]"
    }
  }
}
