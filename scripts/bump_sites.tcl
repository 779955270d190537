# bump sites for the IR analysis, printed as the [power] sources of signoff/verden_sra.toml
# Each rail is fed on every second one of its M9 straps (43.2 um apart) at rows 50 um apart, so the bumps of a rail
# stand about 50 um apart and the drop covers the path from the bumps to the cells.
read_db $::env(ODB)
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set rows {}
for {set y 33.0} {$y < $die_height} {set y [expr {$y + 50.0}]} {
  lappend rows $y
}

foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    }
  }
  if {[llength $straps] < 4} {
    error "bump sites: only [llength $straps] M9 straps on $net"
  }
  set sites {}
  foreach x [lmap {first second} [lsort -real $straps] {set first}] {
    foreach y $rows {
      lappend sites [format {["M9", %.2f, %.2f]} $x $y]
    }
  }
  puts "sources.$net = \[[join $sites {, }]\]"
}
