# slice registers
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {[regexp $row_slice_pattern $name -> k]} {
    lappend slice(row_pass,$k) $inst
  } elseif {[regexp $column_slice_pattern $name -> k]} {
    lappend slice(column_pass,$k) $inst
  }
}
# each pass has TILE / 4 slices, numbered from 0 without gaps
foreach pass {row_pass column_pass} {
  set slices($pass) [llength [array names slice $pass,*]]
  for {set k 0} {$k < $slices($pass)} {incr k} {
    if {![info exists slice($pass,$k)]} {
      error "slices: no registers in slice $k of the $pass"
    }
  }
}
if {$slices(row_pass) != $slices(column_pass) || $slices(row_pass) < 8} {
  error "slices: $slices(row_pass) row-pass and $slices(column_pass) column-pass slices"
}

# band in the middle of the south half
# The band runs from a fifth of the core width, which leaves the west end to the ingress and the register logic, to
# 5 um short of the transpose macros. Its columns, one for each slice of each pass, start at the bottom row.
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set site_width 0.054
set row_height 0.270
set transpose_west Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set transpose_west [expr {min($transpose_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set band_west [expr {$core_llx + 0.2 * ([ord::dbu_to_microns [$core xMax]] - $core_llx)}]
set band_east [expr {$transpose_west - 5.0}]
set columns_total [expr {$slices(row_pass) + $slices(column_pass)}]
set column_width [expr {floor(($band_east - $band_west) / $columns_total / $site_width) * $site_width}]
set band_west [expr {$core_llx + round(($band_west - $core_llx) / $site_width) * $site_width}]

# free space in each row
# Rows are cut around macros, and taps and endcaps stand in them already.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# column placement
# Each register takes the free site nearest the middle of its column in the lowest row with room, one register a row.
set site [ord::microns_to_dbu $site_width]
set columns [open $flow_dir/slice_columns.txt w]
set column 0
foreach pass {row_pass column_pass} {
  for {set k 0} {$k < $slices($pass)} {incr k} {
    set left [ord::microns_to_dbu [expr {$band_west + $column * $column_width}]]
    set right [expr {$left + [ord::microns_to_dbu $column_width]}]
    set y [ord::microns_to_dbu $core_lly]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slice($pass,$k)] {
      set width [[$inst getMaster] getWidth]
      set placed 0
      while {!$placed} {
        if {![dict exists $rows $y]} {
          error "slices: column $k of $pass runs out of rows"
        }
        set middle [expr {$left + (($right - $left - $width) / 2 / $site) * $site}]
        for {set step 0} {$step <= ($right - $left) / $site && !$placed} {incr step} {
          foreach x [list [expr {$middle + $step * $site}] [expr {$middle - $step * $site}]] {
            if {$x < $left || $x + $width > $right} continue
            set orient ""
            foreach segment [dict get $rows $y] {
              lassign $segment row_left row_right row_orient
              if {$x >= $row_left && $x + $width <= $row_right} {
                set orient $row_orient
              }
            }
            if {$orient eq ""} continue
            set free 1
            if {[dict exists $occupied $y]} {
              foreach span [dict get $occupied $y] {
                lassign $span span_left span_right
                if {$x < $span_right && $span_left < $x + $width} {
                  set free 0
                }
              }
            }
            if {!$free} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            set placed 1
            break
          }
        }
        set y [expr {$y + [ord::microns_to_dbu $row_height]}]
      }
    }
    puts $columns [format "%s %d %.3f %.3f %.3f %.3f" $pass $k [ord::dbu_to_microns $left] $core_lly \
      [ord::dbu_to_microns $right] [ord::dbu_to_microns $y]]
    incr column
  }
}
close $columns
