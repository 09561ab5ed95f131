source flow/common/open.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc on_grid {value grid} {
  expr {round($value / $grid) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# outline from the slice column
set slices [instances_of $::env(SLICE_MASTER)]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel $::env(SLICE_CHANNEL)
set slice_margin $::env(SLICE_MARGIN)
set margin $::env(TOP_CORE_MARGIN)
set count [llength $slices]

set core_height [on_grid [expr {2 * $slice_margin + $count * $slice_height + ($count - 1) * $channel}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [on_grid [expr {$die_height / $::env(TOP_ASPECT)}] $site_width]
set core_width [expr {$die_width - 2 * $margin}]

set worker_table [instances_of fakeram7_2048x39]
set counters [instances_of fakeram_256x64]
set table_width [microns [[[lindex $worker_table 0] getMaster] getWidth]]
set table_height [microns [[[lindex $worker_table 0] getMaster] getHeight]]
set counter_height [microns [[[lindex $counters 0] getMaster] getHeight]]
set halo $::env(TOP_MACRO_HALO)
set dispatch_width [expr {$core_width - $::env(REQUEST_STRIP) - $slice_width - $table_width - $::env(PORT_STRIP)}]
if {$dispatch_width < $::env(TOP_MIN_STRIP) + 2 * $halo} {
  error [format "the east column has %.1f um for the dispatcher" $dispatch_width]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, slices %.3f x %.3f um, dispatcher %.1f um wide" \
  $die_width $die_height $core_width $core_height $slice_width $slice_height $dispatch_width]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
source flow/common/layers.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# slice column, u_slice0 at the north
set slice_left [expr {$core_left + $::env(REQUEST_STRIP)}]
set slice_top [expr {$core_top - $slice_margin}]
set slice_rows {}
foreach slice $slices {
  set bottom [on_grid [expr {$slice_top - $slice_height}] $row_height]
  place_macro -macro_name [$slice getName] -location [list $slice_left $bottom] -orientation R0
  lappend slice_rows [list [$slice getName] $bottom [expr {$bottom + $slice_height}]]
  set slice_top [expr {$bottom - $channel}]
}
set slice_right [expr {$slice_left + $slice_width}]
set column_middle [expr {($core_bottom + $core_top) / 2}]

# worker table centred on the slice column, pins facing west to the dispatcher
set table_left [on_grid [expr {$core_right - $::env(PORT_STRIP) - $table_width}] $site_width]
set table_bottom [on_grid [expr {$column_middle - $table_height / 2}] $row_height]
place_macro -macro_name [[lindex $worker_table 0] getName] -location [list $table_left $table_bottom] -orientation R0

# grant counters under the worker table, pins facing west
set counter_bottom [on_grid [expr {$table_bottom - $channel - $counter_height}] $row_height]
place_macro -macro_name [[lindex $counters 0] getName] -location [list $table_left $counter_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows
# Rows within half a channel of a macro are removed, so that the channels
# between slices, the margins above and below the slice column and the gap
# between the two memories stay free of cells. Row pieces shorter than the
# least strip get no tap and are dropped as well.
tapcell -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y [expr {$channel / 2}] \
  -row_min_width $::env(TOP_MIN_STRIP)

# pins
# Each request port faces its slice on the west edge, and pull and grant sit on
# the east edge beside the worker table. The register port, clocks, resets and
# scan come in at the south edge: the clocks and resets where the slice column
# meets the east column, scan just west of them, below the slices' scan pins on
# their east edges, and the register port under the east column.
foreach row $slice_rows {
  lassign $row name bottom top
  set ports [[[[$block findInst $name] findITerm req_valid] getNet] getBTerms]
  if {[llength $ports] != 1 || ![regexp {^(req[0-9]+_)valid$} [[lindex $ports 0] getName] -> prefix]} {
    error "the req_valid pin of $name meets no request port"
  }
  set_io_pin_constraint -pin_names [get_ports "${prefix}*"] -region left:[expr {$bottom + 1}]-[expr {$top - 1}]
}
set_io_pin_constraint -pin_names [get_ports {pull_* grant_*}] \
  -region right:[expr {$table_bottom + 10}]-[expr {$table_bottom + $table_height - 10}]
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region bottom:[expr {$slice_right + 10}]-[expr {$table_left - 2}]
set_io_pin_constraint -pin_names [get_ports {clk mgmt_clk rst_n mgmt_rst_n}] \
  -region bottom:[expr {$slice_right - 8}]-[expr {$slice_right + 8}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[expr {$slice_right - 60}]-[expr {$slice_right - 10}]
place_pins -hor_layers $::env(TOP_PIN_LAYER_HORIZONTAL) -ver_layers $::env(TOP_PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 0.5

source flow/top/power.tcl

source flow/common/save.tcl
