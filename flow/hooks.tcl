# HOOKS
# A step that needs the router's own commands or options is kept with the tool
# settings, in the folder that LAYOUT_HOOKS names. Without that folder the flow
# leaves the hook out and says what it does instead; a hook that is missing from
# the folder is an error, so that a misspelt name never skips a step.
proc run_hook {name {instead "step left out"}} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    puts "hook $name: no hook folder given, $instead"
    return 0
  }
  set path $::env(LAYOUT_HOOKS)/$name.tcl
  if {![file exists $path]} {
    error "hook $name: $path does not exist"
  }
  uplevel #0 [list source $path]
  return 1
}
