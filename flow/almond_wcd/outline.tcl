# Almond-WCD top outline

namespace eval ::outline {
  # spacing rules
  variable edge 2.0
  variable gap 4.0
  variable channel 12.0

  # The die height is rounded up to two rows, so that the notch's south edge
  # lies on a row boundary.
  variable row_pair 0.54

  # side of the areas that hold register groups
  variable port_depth 40.0

  # supply straps: width, gap from VDD to VSS strap, pair pitch, centre of the first VDD strap.
  # M8 and M9 carry power only. Their straps alternate every 3.125 um at 1.8 um, just
  # under the width that needs two cuts and at the spacing that wide metal needs, so
  # that each net's mesh is as dense as the rules allow. A VSS strap runs under every
  # bump column (x = 25 + 50k) with VDD straps 3.125 um either side, so each 16 um
  # bump lands on straps of its own net. The mesh starts 3.125 um from the die's
  # edges: started under the first bump instead, it left the peer port corner
  # 20 um of M7 from the nearest M8 strap, and that corner had the die's worst drop.
  variable straps {
    M5 {0.12 0.072 10.8 5.0}
    M7 {0.544 4.856 10.8 2.4}
    M8 {1.8 1.325 6.25 3.125}
    M9 {1.8 1.325 6.25 3.125}
  }
  variable m6_strap {0.288 0.096}
  variable m6_pitch 10.8
}

# Derive the die, the notch, the slots, the channels and the row areas from the slice size
proc ::outline::derive {width height} {
  variable edge
  variable gap
  variable channel
  variable row_pair
  variable port_depth

  # size the die: two slices and two channels high, three slots and their gaps wide per half
  set tall [expr {2 * $height + 2 * $channel + 2 * $edge}]
  set wide [expr {$edge + 3 * $width + 2.5 * $gap}]
  set half [expr {ceil(max($tall, $wide) / $row_pair - 1e-6) * $row_pair}]
  variable die [list 0 0 [expr {2 * $half}] $half]
  variable notch [list $half [expr {$half / 2.0}] [expr {2 * $half}] $half]
  variable slice_size [list $width $height]
  set notch_x $half
  set notch_y [expr {$half / 2.0}]
  set die_x [expr {2 * $half}]

  # place the southwest quarter from the inner corner westward, above the peer channel
  set row_y [expr {$edge + $channel}]
  set c_x [expr {$notch_x - $gap / 2.0 - $width}]
  set x1 [expr {$c_x - $gap - $width}]
  set x0 [expr {$x1 - $gap - $width}]
  variable region_c [list $c_x $row_y [expr {$c_x + $width}] [expr {$row_y + $height}]]

  # place the north row over the west half, across the spine, and the east arm under the notch
  # flush with the east edge
  set north_y [expr {$row_y + $height + $channel}]
  set east_y [expr {$notch_y - $channel - $height}]
  set x4 [expr {$die_x - $edge - $width}]
  set x3 [expr {$x4 - $gap - $width}]
  set x2 [expr {$x3 - $gap - $width}]
  variable slots [list \
    u_slice_0 [list $x0 $row_y R0] \
    u_slice_1 [list $x1 $row_y R0] \
    u_slice_2 [list $x2 $east_y R0] \
    u_slice_3 [list $x3 $east_y R0] \
    u_slice_4 [list $x4 $east_y R0] \
    u_slice_5 [list $x0 $north_y MX] \
    u_slice_6 [list $x1 $north_y MX] \
    u_slice_7 [list $c_x $north_y MX]]

  # While the die's height sets its size, both halves have spare width. The west
  # column takes the peer port registers and the host column the host port registers.
  variable peer_mouth [list 1.0 1.0 [expr {$x0 - $gap / 2.0}] [expr {$row_y + $height}]]
  variable host_mouth [list [expr {$c_x + $width}] $edge [expr {$x2 - $gap / 2.0}] [expr {$row_y + $height}]]
  variable rows_c [list $c_x 1.0 [expr {$x2 - $gap / 2.0}] [expr {$row_y + $height}]]

  # channels
  variable spine_west [list 0 [expr {$row_y + $height}] $notch_x $north_y]
  variable spine_east [list [expr {$c_x + $width}] [expr {$notch_y - $channel}] $die_x $notch_y]
  variable peer_channel [list 0 $edge $c_x $row_y]

  # repeater lanes: x range, centre line and row count
  variable lanes [list \
    spine_west [list 1.0 [expr {$notch_x - 1.0}] [expr {$row_y + $height + $channel / 2.0}] 4] \
    spine_east [list $x2 [expr {$die_x - 1.0}] [expr {$notch_y - $channel / 2.0}] 4] \
    peer [list $x0 $c_x [expr {$edge + $channel / 2.0}] 8]]

  # port register areas next to the pins
  lassign $peer_mouth px0 py0 px1
  lassign $host_mouth -> -> hx1 hy1
  variable port_areas [list \
    peer [list $px0 $py0 $px1 [expr {$py0 + $port_depth}]] \
    host [list [expr {$c_x + $width - $port_depth / 2.0}] [expr {$hy1 - $port_depth}] $hx1 $hy1]]

  # extra M5 pairs: one at region C's west edge, whose rails otherwise end 9.5 um
  # from the first pair, the peer port column at half pitch,
  lassign [dict get $::outline::straps M5] m5_width m5_gap m5_pitch m5_first
  variable m5_extra [list [expr {$c_x + 0.6}]]
  for {set x [expr {$m5_first + $m5_pitch / 2.0}]} {$x + $m5_width + $m5_gap < $x0 - $gap / 2.0 - 1.0} \
    {set x [expr {$x + $m5_pitch}]} {
    lappend m5_extra $x
  }
  # and region C at half pitch. Routed with the common clock trunk, about 70
  # repeaters of the entry buses sat in two rows between two stacks 10.8 um
  # apart at the top of region C, and their rails read 1.85% against 1.8%.
  for {set x [expr {$m5_first + $m5_pitch / 2.0}]} {$x + $m5_width + $m5_gap < $c_x + $width - 1.0} \
    {set x [expr {$x + $m5_pitch}]} {
    if {$x > $c_x + 1.5} {
      lappend m5_extra $x
    }
  }

  # peer pipeline control registers on region C's west side, at mid height
  set middle [expr {$row_y + $height / 2.0}]
  variable control_area [list $c_x [expr {$middle - $port_depth / 2.0}] \
    [expr {$c_x + $port_depth}] [expr {$middle + $port_depth / 2.0}]]
}

# Read the slice size from the loaded design
proc ::outline::from_database {} {
  set master [[ord::get_db] findMaster wcd_slice]
  if {$master eq "NULL"} {
    error "outline: no wcd_slice master in the database"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  ::outline::derive [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Read the slice size from its abstract LEF, for scripts that run without a database
proc ::outline::from_lef {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+wcd_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no wcd_slice SIZE in $path"
  }
  ::outline::derive $width $height
}

if {[info commands ord::get_db] ne ""} {
  ::outline::from_database
}

# Return the keep-out intervals of one strap layer, widened by margin
proc ::outline::strap_keepouts {layer lo hi margin} {
  lassign [dict get $::outline::straps $layer] width gap pitch first
  set zones {}
  for {set x $first} {$x < $hi + $pitch} {set x [expr {$x + $pitch}]} {
    set vss [expr {$x + $width + $gap}]
    foreach centre [list $x $vss] {
      set a [expr {$centre - $width / 2.0 - $margin}]
      set b [expr {$centre + $width / 2.0 + $margin}]
      if {$b > $lo && $a < $hi} { lappend zones [list $a $b] }
    }
  }
  return $zones
}
