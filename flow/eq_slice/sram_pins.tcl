# Supply pins of the placed SRAMs on one layer: {instance xMin yMin xMax yMax} in database units
proc sram_supply_pins {block layer} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $layer} {
            set rect [$shape getBox]
            $transform apply $rect
            lappend pins [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }
  return $pins
}
