# Failure and input procedures of the project's own checks

proc check_fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc require_env {check names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      check_fail $check "$name is not set"
    }
  }
}

proc require_file {check path} {
  if {![file readable $path]} {
    check_fail $check "missing $path"
  }
}

# Spare cells that an ECO used, one per line: INSTANCE MASTER X_UM Y_UM FUNCTION.
# Lines starting with # are comments, and any other line that does not parse
# fails the check.
proc read_used_spares {check path} {
  if {$path eq ""} {
    check_fail $check "USED names no file"
  }
  require_file $check $path
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pattern {^(\S+)\s+(\S+)\s+([-+]?[0-9]+(?:\.[0-9]*)?)\s+([-+]?[0-9]+(?:\.[0-9]*)?)\s+(\S+)\s*$}
  set used {}
  set names {}
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp $pattern $line -> name master x y function]} {
      check_fail $check "cannot read line $number of $path: $line"
    }
    if {$name in $names} {
      check_fail $check "$name is listed twice in $path"
    }
    lappend names $name
    lappend used [list $name $master $x $y $function]
  }
  return $used
}
