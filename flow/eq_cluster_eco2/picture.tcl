# Picture of the west end of the ECO'd top: the spares that ECO 2 took and the nets whose
# wiring it changed highlighted, other cells grey, other wires left out

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set used {}
foreach line [split [read [open $::env(PICTURE_DELTA)]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] == 4 && [lindex $fields 0] ni {gate -} && ![string match "#*" $line]} {
    lappend used [lindex $fields 1]
  }
}
set nets [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"]

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
