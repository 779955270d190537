# bump sites for the IR analysis, printed as the [power] sources of signoff/verden_sra.toml
# The bumps form a checkerboard: each rail has a bump on every fourth of its M9 straps (43.2 um apart) in rows 50 um
# apart, and the other rail's rows sit halfway between. A bump is taken as a 16 um pad that joins the strap beneath it
# along its whole length, so each site is fed at five points 4 um apart on that strap.
read_db $::env(ODB)
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

set first_row {VDD 25.0 VSS 50.0}
set first_strap {VDD 1 VSS 3}
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 8} {
    error "bump sites: only [llength $straps] M9 straps on $net"
  }

  set points {}
  for {set index [dict get $first_strap $net]} {$index < [llength $straps]} {incr index 4} {
    set x [lindex $straps $index]
    for {set y [dict get $first_row $net]} {$y + 8.0 < $die_height} {set y [expr {$y + 50.0}]} {
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
