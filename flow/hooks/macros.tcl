# Manual SRAM placement shared by the masters
# Sourced with ::sram_sites set to a list of {master x y orientation}, one per
# instance of that master in name order. x and y are the lower-left corner of
# the placed SRAM in um; they are snapped to the site and row grid.
set block [ord::get_db_block]
foreach {master x y orient} $::sram_sites {
  dict lappend wanted $master [list $x $y $orient]
}

dict for {master sites} $wanted {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set names [lsort $names]
  if {[llength $names] != [llength $sites]} {
    error "macros: [llength $names] instances of $master, [llength $sites] sites"
  }
  foreach name $names site $sites {
    lassign $site x y orient
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.270) * 0.270}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}
