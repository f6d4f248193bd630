# Shapes for the layout picture, in dbu

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
proc emit {kind box} {
  puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cgra_tile"} {
    emit tile [$inst getBBox]
  } elseif {[$master isBlock]} {
    emit sram [$inst getBBox]
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
        emit pin [$pin getBBox]
      }
    }
  } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    emit cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    emit pin [$bterm getBBox]
  }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M8 M9}} {
        emit $layer $shape
      }
    }
  }
}
close $out
