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
