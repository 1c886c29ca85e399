# Abstract of one master with the plan's pins on its floorplan
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

foreach {name direction} $::env(ABSTRACT_NEW_PORTS) {
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [dict get {in INPUT out OUTPUT} $direction]
}

# The DEF reader rather than flow/hooks/plan_pins.tcl, because that hook asks
# odb for placement status FIXED, which this OpenROAD refuses (it says FIRM).
read_def -floorplan_initialize $::env(ABSTRACT_PINS)

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} {
    puts stderr "abstract: port [$bterm getName] has [llength [$bterm getBPins]] pins after reading $::env(ABSTRACT_PINS)"
    exit 1
  }
}
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
