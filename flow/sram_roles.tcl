# ============================================================================
# sram_roles.tcl : role and lane of each SRAM instance
# ============================================================================

# Each SRAM is known by its size and by the hierarchy around its wrapper.
proc sram_role {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_512x64_* $master]} {
    return accumulator
  }
  if {[string match *_64x64_* $master]} {
    return window
  }
  if {[string match *u_reference* $name]} {
    return reference
  }
  if {[string match *ping* $name]} {
    return ping
  }
  if {[string match *pong* $name]} {
    return pong
  }
  error "SRAM $name ($master) has no known role"
}

proc sram_lane {inst} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    return $lane
  }
  return ""
}
