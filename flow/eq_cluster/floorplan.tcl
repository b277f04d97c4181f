# Die outline from the slice outline, the channels and the strips around the row of slices

namespace eval floorplan {}

set slice_master [[ord::get_db] findMaster eq_slice]
if {$slice_master eq "NULL"} {
  error "floorplan: no LEF gives the outline of eq_slice"
}
set ::floorplan::slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set ::floorplan::slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Slices stand on a grid of whole sites, M3 and M5 tracks in x (0.432 um) and of whole rows and
# M4 tracks in y (2.16 um), so that their pins meet the top's tracks.
proc ::floorplan::snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc ::floorplan::snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Die height from the slice and the two strips; the width follows from the outline ratio, and the
# slice pitch, hence the channel, from the width.
set ::floorplan::row_x [::floorplan::snap $::env(WEST_END) 0.432]
set ::floorplan::row_y [::floorplan::snap $::env(SOUTH_STRIP) 2.16]
set die_height [::floorplan::snap_up \
  [expr {$::floorplan::row_y + $::floorplan::slice_height + $::env(NORTH_STRIP)}] 0.27]
set width_goal [expr {$::env(OUTLINE_RATIO) * $die_height}]
set ::floorplan::slice_pitch [::floorplan::snap [expr {($width_goal - $::floorplan::row_x \
  - $::floorplan::slice_width - $::env(EAST_END)) / 7.0}] 0.432]
set channel [expr {$::floorplan::slice_pitch - $::floorplan::slice_width}]
if {$channel < 2 * $::env(MACRO_ROWS_HALO_X) || $channel > $::env(CHANNEL_LIMIT)} {
  error [format "floorplan: a channel of %.3f um lies outside %.1f to %.1f um" $channel \
    [expr {2 * $::env(MACRO_ROWS_HALO_X)}] $::env(CHANNEL_LIMIT)]
}
set row_width [expr {7 * $::floorplan::slice_pitch + $::floorplan::slice_width}]
set die_width [::floorplan::snap_up [expr {$::floorplan::row_x + $row_width + $::env(EAST_END)}] 0.054]

set core_margin 1.08
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "floorplan: slice %.3f x %.3f um, pitch %.3f um (channel %.3f um), die %.3f x %.3f um\
 (%.0f um2, %.3f to 1), strips %.2f um south and %.2f um north" \
  $::floorplan::slice_width $::floorplan::slice_height $::floorplan::slice_pitch $channel \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $::floorplan::row_y [expr {$die_height - $::floorplan::row_y - $::floorplan::slice_height}]]
