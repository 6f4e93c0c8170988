# ==============================================================================
# budgets.sdc
# Clock periods and port budgets by mode
# ==============================================================================

# Values in ns
switch $brx_mode {
  func {
    set rx_period       6.975
    set cfg_period      20.0
    set sample_delay    2.45
    set byte_delay      3.5
    set timestamp_delay 3.1
    set chain_delay     9.0
    set rx_pin_delay    [expr {0.5 * $rx_period}]
    set cfg_pin_delay   [expr {0.5 * $cfg_period}]
  }
  shift {
    set rx_period       40.0
    set cfg_period      40.0
    set sample_delay    10.0
    set byte_delay      10.0
    set timestamp_delay 10.0
    set chain_delay     10.0
    set rx_pin_delay    10.0
    set cfg_pin_delay   10.0
  }
  default {
    error "budgets.sdc: unknown mode $brx_mode"
  }
}

# Port queries
# A pattern that matches no port stops the read, so a renamed port cannot
# leave its budget behind silently.
proc brx_ports {direction pattern} {
  set found [get_ports -quiet -filter "direction == $direction" $pattern]
  if {[llength $found] == 0} {
    error "no $direction port matches $pattern"
  }
  return $found
}
