source flow/setup.tcl

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $flow_dir/1_synth.v
link_design verden_sra
read_constraints constraints/verden_sra.func.sdc
check_constrained

# outline
# The outline is fixed at RTL freeze. It was sized from the synthesized netlist of run 23 (7,114 um2 of cells and
# 14,348 um2 of macros) for 53% utilization, 1.5 times as wide as high, on whole rows and sites.
set core_width 246.672
set core_height 164.430
set site_width 0.054
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.1f%% utilization), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps and endcaps
# Row pieces narrower than 14 um beside a macro would get no tap within reach, so they are cut away.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 14

source flow/pdn.tcl

# constant drivers, one for each load
repair_tie_fanout -separation 1 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120/TIEHIx1_ASAP7_75t_L/H

source flow/scan.tcl

report_design_area
write_db $flow_dir/2_floorplan.odb
