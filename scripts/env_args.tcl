# Inputs of the timer scripts from the environment. The caller sets ::error_prefix for its messages.

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "$::error_prefix: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts stderr "$::error_prefix: missing $path"
    exit 1
  }
}
