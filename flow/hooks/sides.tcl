# Stock pin placer, each port group on the side that faces its partner
# Sourced with ::pin_sides set to a list of {side patterns}.
set block [ord::get_db_block]
foreach {side patterns} $::pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "sides: no port matches $patterns"
  }
  set_io_pin_constraint -region $side:* -pin_names $names
}
