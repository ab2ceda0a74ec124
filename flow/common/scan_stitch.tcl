# Scan chain stitching

# The chains run through every SDFH flop, split by location into SCAN_CHAINS
# strips from west to east. Each chain goes down the west half of its strip and
# back up the east half, so that both its ends lie near the north pin edge.
# Every flop keeps its chain and position as properties in the database, for the
# reordering after the clock tree and for the shift test.
source [file join [file dirname [info script]] net_tools.tcl]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band 4.0

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}
set flops [lsort -real -index 1 $flops]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Order one strip: down the west half, up the east half, serpentine in bands
proc strip_order {strip die_top band} {
  set half [expr {[llength $strip] / 2}]
  set keyed {}
  set index 0
  foreach flop $strip {
    lassign $flop inst x y
    if {$index < $half} {
      set row [expr {int(($die_top - $y) / $band)}]
    } else {
      set row [expr {100000 - int($y / $band)}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
    incr index
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
# Find the net that an output pin drives, making one if needed
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Find the pin on a tie-low net that leads to a scan output port, through any
# port buffers, and free the tie cell
proc release_tie {bterm} {
  set sink $bterm
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      return $sink
    }
    set driver [driver_of $net last]
    if {$driver eq ""} {
      error "scan_stitch: [$bterm getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIE* $driver_master]} {
      $sink disconnect
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
      }
      return $sink
    }
    if {![string match BUF* $driver_master]} {
      error "scan_stitch: [$bterm getName] is driven by $driver_master"
    }
    set sink [$driver_inst findITerm A]
  }
}

# Place a port buffer at a pin, just inside the edge
proc pin_location {bterm} {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $x [expr {$y - 1.0}]]
}
set port_buffer $::env(SCAN_PORT_BUFFER)
set port_nets {}

# Split into strips of equal count and stitch each chain
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [strip_order $strip $die_top $band]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  set position 0
  foreach inst $order {
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    incr position
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  set sink [release_tie $out_port]
  $sink connect $previous

  if {[llength [[$in_port getNet] getITerms]] == 1} {
    lappend port_nets $in_port [[$in_port getNet] getName]
  }
  if {$sink eq $out_port} {
    lappend port_nets $out_port [$previous getName]
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Buffer the scan ports at the pin edge, since a chain can end far from its pins
# The estimate is renewed first, because the stitching edited the netlist under it.
estimate_parasitics -placement
foreach {port net} $port_nets {
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [sta::find_net $net] \
      -location [pin_location $port] -buffer_name scan_in_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -net [sta::find_net $net] \
      -load_pins [get_ports [$port getName]] -location [pin_location $port] \
      -buffer_name scan_out_buffer
  }
}
puts "scan_stitch: [expr {[llength $port_nets] / 2}] scan ports buffered"
