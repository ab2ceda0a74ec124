# Almond-WCD top power grid: trim the bump-layer straps to the die
#
# With -pins M9 and M1/M2 followpin rails in the same grid, pdngen extends
# every M9 strap, and its pin, half a rail width (9 nm) past the south and
# north die edges (y from -0.009 to 379.089 um). Without the rails the same
# straps end on the die edge, so the extension comes from the rails' share of
# the grid's boundary. No signal layer reaches M9 (MAX_ROUTING_LAYER is M7),
# so only these shapes change. Each M9 box of VDD and VSS, strap and pin, is
# cut back to the die here, and a shape left outside the die after that stops
# the stage.

set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]
set trimmed 0
set pins 0

proc ::pdn_trim_clip {box die} {
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}

proc ::pdn_trim_outside {box die} {
  expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  # Straps
  foreach swire [$net getSWires] {
    set cut {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [::pdn_trim_outside $box $die]} {
        lappend cut $box
      }
    }
    foreach box $cut {
      lassign [::pdn_trim_clip $box $die] x0 y0 x1 y1
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
      incr trimmed
    }
  }
  # Pins: each bump-layer pin box is rebuilt inside the die, on its own pin
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set outside 0
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] {*}[::pdn_trim_clip $box $die]]
        if {[::pdn_trim_outside $box $die]} {
          set outside 1
        }
      }
      if {!$outside} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      # A new box goes to the head of the pin's list, so the boxes are made
      # last first to keep their order
      foreach entry [lreverse $boxes] {
        lassign $entry box_layer x0 y0 x1 y1
        odb::dbBox_create $bpin $box_layer $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus $status
      incr pins
    }
  }
}

# Nothing of either net may stay outside the die
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [::pdn_trim_outside $box $die]} {
        error "pdn_trim: $name [[$box getTechLayer] getName] strap ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the die"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[::pdn_trim_outside $box $die]} {
          error "pdn_trim: $name pin box ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the die"
        }
      }
    }
  }
}
if {!$trimmed} {
  error "pdn_trim: no M9 strap reached past the die, so the grid is not the expected one"
}
puts "pdn_trim: $trimmed M9 straps and $pins pins cut back to the die"
