# Outline fixed at RTL freeze, and the synthesized area in it
source flow/settings.tcl

# libraries
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $srams {
  read_lef $views/$macro.lef
}
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $srams {
  read_liberty $views/$macro.lib
}

# netlist
read_verilog build/flow/synth.v
link_design screechowl_tdf

# synthesized area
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

# outline
# The die is fixed (settings), and the core is the die less a margin of mx at the sides and my at top and
# bottom, in whole sites and rows.
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set width $die_width
set height $die_height
set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
set core_area [expr {($width - 2.0 * $margin_x) * ($height - 2.0 * $margin_y)}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, starting utilization %.2f%%" \
  $width $height [expr {$width * $height / 1e6}] \
  [expr {$width - 2.0 * $margin_x}] [expr {$height - 2.0 * $margin_y}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source $platform/make_tracks.tcl

# The floorplan check reads the starting figure back from the database.
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

write_db build/flow/floorplan.odb
