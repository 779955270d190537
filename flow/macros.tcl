# macros by master
set strip_macros {}
set transpose_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend strip_macros $inst }
    fakeram7_64x256 { lappend transpose_macros $inst }
  }
}
if {[llength $strip_macros] != 8 || [llength $transpose_macros] != 2} {
  error "macros: found [llength $strip_macros] strip and [llength $transpose_macros] transpose macros, expected 8 and 2"
}

# strip macros by buffer and bank
foreach inst $strip_macros {
  set name [plain_name $inst]
  if {![regexp $strip_buffer_pattern $name -> buffer] || ![regexp $strip_bank_pattern $name -> bank]} {
    error "macros: cannot tell buffer and bank of $name"
  }
  set buffer [string map {0 a 1 b} $buffer]
  if {[info exists strip($buffer,$bank)]} {
    error "macros: $name and [plain_name $strip($buffer,$bank)] are both buffer $buffer bank $bank"
  }
  set strip($buffer,$bank) $inst
}

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Macro pins are on M4, whose tracks are 48 nm apart from the die origin, so the macros sit on that grid.
set track_pitch 0.048

# north band
# Bank b of buffer A is mirrored so that its pins face east, across a channel, to the pins of bank b of buffer B.
# The pairs stand back to back from bank 0 in the west to bank 3 in the east. Where the band would leave rows under
# 16 um at its ends, the channels widen until it spans the core.
set strip_master [[lindex $strip_macros 0] getMaster]
set strip_width [ord::dbu_to_microns [$strip_master getWidth]]
set strip_height [ord::dbu_to_microns [$strip_master getHeight]]
set channel [expr {round(20.0 / $site_width) * $site_width}]
set band_width [expr {8 * $strip_width + 4 * $channel}]
set band_end [expr {($core_width - $band_width) / 2}]
if {$band_end < 16.0} {
  set channel [expr {($core_width - 8 * $strip_width) / 4}]
  set band_end 0.0
}
set x [expr {$core_llx + round($band_end / $site_width) * $site_width}]
set y [expr {floor(($core_ury - $strip_height) / $track_pitch) * $track_pitch}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name [$strip(a,$bank) getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $strip_width + $channel}]
  place_macro -macro_name [$strip(b,$bank) getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $strip_width}]
}

# south band, east end
# The transpose macros face each other across a channel in the south-east corner.
set transpose_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $transpose_macros]
set transpose_master [[lindex $transpose_macros 0] getMaster]
set transpose_width [ord::dbu_to_microns [$transpose_master getWidth]]
set transpose_height [ord::dbu_to_microns [$transpose_master getHeight]]
set transpose_channel [expr {round(20.0 / $site_width) * $site_width}]
set y [expr {ceil($core_lly / $track_pitch) * $track_pitch}]
set x [expr {$core_urx - 2 * $transpose_width - $transpose_channel}]
place_macro -macro_name [[lindex $transpose_macros 0] getName] -location [list $x $y] -orientation MY
set x [expr {$x + $transpose_width + $transpose_channel}]
place_macro -macro_name [[lindex $transpose_macros 1] getName] -location [list $x $y] -orientation R0

# macro checks
set macros [concat $strip_macros $transpose_macros]
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box yMin] % round($track_pitch * 1000) != 0} {
    error "macros: pins of $name are off the M4 tracks"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macros: $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: $name overlaps [plain_name $other]"
    }
  }
}
foreach bank {0 1 2 3} {
  if {[$strip(a,$bank) getOrient] ne "MY" || [$strip(b,$bank) getOrient] ne "R0"} {
    error "macros: bank $bank is not a facing pair"
  }
}
