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

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Stacked macros stand two M4 pitches apart. The lowest pin (rd_out[0]) lies
# 48 nm above a macro's edge, and against the M4 obstruction of the macro
# below it the router found no legal way in.
proc place_column {instances x orientation} {
  set y $::column_bottom
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $::env(MACRO_STACK_GAP)}]
  }
}

set payload [instances_of fakeram_256x128]
set link [instances_of fakeram7_256x32]
set bucket [instances_of fakeram7_256x34]
if {[llength $payload] != 2 || [llength $link] != 2 || [llength $bucket] != 4} {
  error "expected 2 payload, 2 link and 4 bucket-table macros"
}

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)
set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]

set payload_width [microns [[[lindex $payload 0] getMaster] getWidth]]
set link_width [microns [[[lindex $link 0] getMaster] getWidth]]
set bucket_width [microns [[[lindex $bucket 0] getMaster] getWidth]]
set column_height [microns [[[lindex $payload 0] getMaster] getHeight]]

# every macro column is centred in height, on the row grid
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set column_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $column_height) / 2 / $row_height) * $row_height}]

# west to east
# The payload macros stand back to back, the west one facing the request
# strip and the east one the central logic. The link column faces the central
# logic, and the bucket-table columns face each other across their bypass.
# One site more than each strip's width absorbs the snapping of rows to sites.
set payload_west [expr {$core_left + $::env(WEST_STRIP) + $halo + $site}]
set payload_east [expr {$payload_west + $payload_width}]
set bucket_east [expr {$core_right - $::env(EAST_STRIP) - $halo - $site - $bucket_width}]
set bucket_west [expr {$bucket_east - 2 * ($halo + $site) - $::env(BETWEEN_STRIP) - $bucket_width}]
set link_x [expr {$bucket_west - $link_width}]

set central_strip [expr {$link_x - $halo - $site - ($payload_east + $payload_width + $halo + $site)}]
if {$central_strip < $::env(MIN_STRIP)} {
  error [format "central strip %.2f um is narrower than %s um" $central_strip $::env(MIN_STRIP)]
}
puts [format "strips: west %s, central %.2f, between %s, east %s um" \
  $::env(WEST_STRIP) $central_strip $::env(BETWEEN_STRIP) $::env(EAST_STRIP)]

place_macro -macro_name [[lindex $payload 0] getName] -location [list $payload_west $column_bottom] -orientation R0
place_macro -macro_name [[lindex $payload 1] getName] -location [list $payload_east $column_bottom] -orientation MY
place_column $link $link_x R0
place_column [lrange $bucket 0 1] $bucket_west MY
place_column [lrange $bucket 2 3] $bucket_east R0

# slivers above and below the macro columns, as placed
set macros [concat $payload $link $bucket]
set column_bottom [tcl::mathfunc::min {*}[lmap inst $macros { microns [[$inst getBBox] yMin] }]]
set column_top [tcl::mathfunc::max {*}[lmap inst $macros { microns [[$inst getBBox] yMax] }]]
set sliver_height [expr {max($column_bottom - $core_bottom, $core_top - $column_top)}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $halo}]
  set right [expr {[microns [$box xMax]] + $halo}]
  create_blockage -region [list $left $core_bottom $right $column_bottom]
  create_blockage -region [list $left $column_top $right $core_top]
}
