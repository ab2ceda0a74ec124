# Almond-WCD top clock tools

source [file join [file dirname [info script]] .. common port_registers.tcl]
source [file join [file dirname [info script]] .. common net_tools.tcl]

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return points every hop um along a Manhattan path, ends included
proc path_points {corners hop} {
  set points [list [lindex $corners 0]]
  set carry 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} continue
    set at [expr {$hop - $carry}]
    while {$at < $length} {
      set fraction [expr {$at / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set at [expr {$at + $hop}]
    }
    set carry [expr {$length - ($at - $hop)}]
  }
  lappend points [lindex $corners end]
  return $points
}

# Insert a clock buffer driving the load pins and return its name
# insert_buffer prefixes the loads' hierarchy and appends a number to the
# names it is given, so the name is read back from its result. An ECO lists
# the new cell in ::edited for its reroute.
proc clock_buffer {cell loads location name} {
  set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net]]
  set inst [[ord::get_db_block] findInst $buffer]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  if {[info exists ::edited]} {
    lappend ::edited $inst
  }
  return $buffer
}

# Drive load pins through a chain of buffers at the points, the last point nearest the loads
proc drive_through {loads points cell prefix} {
  foreach point [lreverse $points] {
    set loads [list [clock_buffer $cell $loads $point $prefix]/A]
  }
  return $loads
}

# Collect the top's port registers by name
# Clock, reset and scan enable ports are left out.
proc port_register_names {} {
  return [port_registers {core_clk mgmt_clk scan_en core_rst_n mgmt_rst_n}]
}

# Return the clock gate above a register's clock pin, or its leaf buffer if it has none
# The result is the instance and input pin where a group's clock can be delayed.
proc clock_group_pin {iterm} {
  set net [$iterm getNet]
  set first ""
  while {1} {
    set driver [driver_of $net last]
    if {$driver eq ""} { return $first }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list [$inst getName] CLK] }
    if {$first eq ""} { set first [list [$inst getName] A] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return $first }
    set net [$input getNet]
  }
}

# Read a block's internal clock latency from its Liberty view: min and max clock tree path
proc block_clock_latency {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "clock_tools: no pin $pin in $lib_file" }
  set body [string range $text $start [expr {$start + 2000}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> high]} {
    error "clock_tools: no clock tree path arcs on $pin in $lib_file"
  }
  return [list $low $high]
}
