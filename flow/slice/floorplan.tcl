source flow/common/open.tcl

# outline from the synthesized area
# Flops are counted at the area of their scan twin, since they are swapped
# after this step.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)
set placed_area [expr {$macro_area + $cell_area * (1 + $::env(PLACED_GROWTH) / 100.0)}]
set core_area [expr {$placed_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {round(($::env(DIE_HEIGHT) - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
source flow/common/layers.tcl

source flow/slice/macros.tcl

# taps, with the rows in the macro slivers removed
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $sliver_height

source flow/slice/pins.tcl
source flow/slice/pdn.tcl

source flow/common/save.tcl
