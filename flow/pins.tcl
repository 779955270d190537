# edges of the macro bands
set north_band_bottom Inf
set south_band_top 0.0
set transpose_west Inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set north_band_bottom [expr {min($north_band_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
    fakeram7_64x256 {
      set south_band_top [expr {max($south_band_top, [ord::dbu_to_microns [$box yMax]])}]
      set transpose_west [expr {min($transpose_west, [ord::dbu_to_microns [$box xMin]])}]
    }
  }
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# clock root, on the M5 track nearest the middle of the south edge
set x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary

# event ingress, west edge below the strip macros
set_io_pin_constraint -region [format "left:0-%.3f" $north_band_bottom] -pin_names {evt_valid evt_data* evt_ready}

# pixel output, east edge between the macro bands
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$south_band_top + 2}] [expr {$north_band_bottom - 2}]] \
  -pin_names {pix_valid pix_data* pix_ready}

# ahb-lite, south edge under the ingress and register logic
set_io_pin_constraint -region [format "bottom:0-%.3f" [expr {$die_width / 3}]] \
  -pin_names {ahb_* rst_fabric_n clk_fabric}

# core reset and scan, south edge west of the transpose macros
set_io_pin_constraint -region [format "bottom:0-%.3f" $transpose_west] \
  -pin_names {rst_core_n scan_en scan_mode scan_in* scan_out*}

# west and east pins on M4, south pins on M5, none on the north edge
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.3 -exclude top:*
