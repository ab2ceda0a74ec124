# ECO routing and hold tools

set ::eco_tools_dir [file dirname [file normalize [info script]]]
source [file join $::eco_tools_dir ndr_rules.tcl]

# Read routed parasitics at each corner
# Read once, they serve the slow corner alone.
proc read_parasitics {spef corners} {
  foreach corner $corners {
    log_cmd read_spef -corner $corner $spef
  }
}

# Return the signal and clock nets on the pins of the cells
proc cell_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Estimate the parasitics of the changed nets from their placement
# These are the nets on the pins of the edited cells and the given nets, the ones
# that the reroute redoes. Each gets a Steiner estimate, and every other net keeps
# its routed parasitics. The estimate leaves the old delays standing, so they are
# invalidated here. Returns the number of nets estimated.
proc estimate_edits {insts {nets {}}} {
  set iterms {}
  foreach inst $insts {
    lappend iterms {*}[$inst getITerms]
  }
  foreach net $nets {
    if {[llength [$net getITerms]]} {
      lappend iterms [lindex [$net getITerms] 0]
    }
  }
  set estimated {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $estimated $net]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "eco: no timing pin for $name"
    }
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    dict set estimated $net 1
  }
  sta::delays_invalid
  return [dict size $estimated]
}

# Extract a copy of the database in a session of its own and read it at each corner
# extract_parasitics rewrites every wire of the database in its session as an ordered
# path and drops the router's patches (the metal added for minimum area). A database
# written after an extraction in the ECO's session had no patch on any wire and
# failed sign-off's minimum-area rules.
proc extract_apart {name corners} {
  set odb $::env(OBJECTS_DIR)/$name.odb
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_tools_dir eco_extract.tcl] >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: the extraction of $name wrote no SPEF"
  }
  file delete $odb
  read_parasitics $spef $corners
  report_corner_slack "after $name" $corners
}

# Report the worst setup and hold slack at each corner in ps
proc report_corner_slack {label corners} {
  foreach corner $corners {
    set worst {}
    foreach delay {max min} {
      set slack 1e9
      foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
      lappend worst $slack
    }
    puts [format "eco: %s, %s corner: worst setup %.2f ps, worst hold %.2f ps" $label $corner {*}$worst]
  }
}

# Return the mean location of the pins in um
# With snap set, the mean is taken in database units and rounded down to the grid.
proc centroid {pins {snap 0}} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$snap} {
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  if {$snap} {
    return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split a leaf's load pins in two halves along the longer side of their bounding
# box, and return the half farther from its buffer, then the nearer half
proc halve_loads {loads leaf_buffer} {
  set points {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  # The far half is the one whose centroid lies farther from the buffer
  lassign [$leaf_buffer getLocation] bx by
  set b [expr {$axis == 1 ? $bx : $by}]
  set mean_lower [expr {[tcl::mathop::+ {*}[lmap p $lower {lindex $p $axis}]] / double([llength $lower])}]
  set mean_upper [expr {[tcl::mathop::+ {*}[lmap p $upper {lindex $p $axis}]] / double([llength $upper])}]
  if {abs($mean_upper - $b) >= abs($mean_lower - $b)} {
    return [list [lmap p $upper {lindex $p 0}] [lmap p $lower {lindex $p 0}]]
  }
  return [list [lmap p $lower {lindex $p 0}] [lmap p $upper {lindex $p 0}]]
}

# Split the clock leaves whose register pins pass a slew limit
# The slowest registers of a leaf lie far from its buffer. A new buffer of the
# leaf buffer's cell at their centroid, fed from the leaf buffer's own input,
# takes them, so their latency grows by only a few ps. Where more than three
# quarters of the leaf's loads are slow, such a buffer would carry nearly the
# leaf's whole load and its slew would stay: on the second routed top of the
# common trunk the new buffer took 49 of the 56 registers of clksat_1 (88%) and
# sign-off still read 68.9 ps at TT on 23 of them, while the slice's splits of 6
# of 9 and 6 of 11 registers passed its sign-off. Such a leaf is halved
# instead: its loads are ordered along the longer side of their bounding box,
# the new buffer takes the far half at its centroid and the leaf buffer moves to
# the centroid of the near half. A leaf with one load has its buffer moved, and
# a leaf driven by a clock gate is reported and left. Slew is the worst of the
# loaded corners. The new and moved buffers and the split nets are added to the
# caller's two lists; their parasitics are left for the caller to estimate.
proc split_slow_clock_leaves {slew_limit edited_list nets_list} {
  upvar 1 $edited_list edited $nets_list changed_nets
  set slow_sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew > $slew_limit} {
      dict lappend slow_sinks [get_nets -of_objects $pin] $pin
      puts [format "eco: %s at %.1f ps" [get_full_name $pin] $slew]
    }
  }
  dict for {net sinks} $slow_sinks {
    set leaf_net [sta::sta_to_db_net $net]
    set leaf_buffer [[sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]] getInst]
    set master [[$leaf_buffer getMaster] getName]
    if {![string match BUF* $master]} {
      puts "eco: [get_full_name $net] is driven by $master, not a buffer, and is not split"
      continue
    }
    set input_net [[$leaf_buffer findITerm A] getNet]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] < 2} {
      lassign [centroid $loads 1] x y
      $leaf_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      lappend edited $leaf_buffer
      puts [format "eco: %s moved to %.1f %.1f for its one load" [$leaf_buffer getName] $x $y]
      continue
    }
    if {4 * [llength $sinks] > 3 * [llength $loads]} {
      lassign [halve_loads $loads $leaf_buffer] sinks near
      lassign [centroid $near 1] x y
      $leaf_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      lappend edited $leaf_buffer
      puts [format "eco: %s moved to %.1f %.1f for %d of %d loads, the leaf halved" \
        [$leaf_buffer getName] $x $y [llength $near] [llength $loads]]
    }
    lassign [centroid $sinks 1] x y
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
      -load_pins $sinks -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split]]
    set input [$inst findITerm A]
    $input disconnect
    $input connect $input_net
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend edited $inst
    lappend changed_nets $leaf_net
    puts [format "eco: %s at %.1f %.1f takes %d of %d registers from %s" [$inst getName] $x $y \
      [llength $sinks] [llength $loads] [get_full_name $net]]
  }
  return [dict size $slow_sinks]
}

# Return the worst slack of paths to the pins
# The arguments (-path_delay, -scenes) go to find_timing_paths.
proc pin_slack {pins args} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths {*}$args -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Put delay cells ahead of the hold endpoints under select ps
# One cell serves the endpoints of a net below target ps, placed at their
# centroid. The net it splits and its new net are estimated from placement before
# it is sized, since the new net has no parasitics until it is routed and extracted.
# It grows through delay_cells until they read target ps, and up to two
# more stages follow if the largest is not enough. With -setup_floor, a cell that
# takes the endpoints' setup slack under the floor is taken back one size, and no
# stage is added within 20 ps of the floor. -scenes limits hold to those scenes,
# -unique_pins sorts each net's endpoints by name and drops repeats, so that the
# order does not follow the handles' addresses, and -snap goes to centroid. New cells and their nets are added to the caller's two lists.
proc repair_hold {edited_list nets_list select target delay_cells args} {
  upvar 1 $edited_list edited $nets_list changed_nets
  set options [dict merge {-scenes {} -setup_floor {} -unique_pins 0 -snap 0} $args]
  set hold_args {-path_delay min}
  if {[llength [dict get $options -scenes]]} {
    lappend hold_args -scenes [dict get $options -scenes]
  }
  set floor [dict get $options -setup_floor]
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths {*}$hold_args -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $target] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      dict lappend endpoints [get_nets -of_objects $pin] [list $pin [get_property $path slack]]
    }
    set selected {}
    dict for {net entries} $endpoints {
      if {[tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] < $select} {
        set pins [lmap entry $entries {lindex $entry 0}]
        if {[dict get $options -unique_pins]} {
          set by_name {}
          foreach pin $pins {
            dict set by_name [get_full_name $pin] $pin
          }
          set pins [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
        }
        dict set selected $net $pins
      }
    }
    puts "eco: hold round $round, [dict size $selected] nets with endpoints under $select ps"
    if {![dict size $selected]} break

    dict for {net pins} $selected {
      lappend changed_nets [sta::sta_to_db_net $net]
      for {set stage 0} {$stage < 3} {incr stage} {
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
          -location [centroid $pins [dict get $options -snap]] -buffer_name hold_eco -net_name net_hold_eco]
        set inst [sta::sta_to_db_inst $buffer]
        lappend edited $inst
        estimate_edits [list $inst]
        set previous ""
        foreach cell $delay_cells {
          if {[[$inst getMaster] getName] ne $cell} {
            replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
          }
          if {$floor ne ""} {
            set setup [pin_slack $pins -path_delay max]
            if {$setup < $floor && $previous ne ""} {
              replace_cell $buffer [lindex [get_lib_cells */$previous] 0]
              set setup [pin_slack $pins -path_delay max]
              set slack [pin_slack $pins {*}$hold_args]
              break
            }
          }
          set slack [pin_slack $pins {*}$hold_args]
          if {$slack >= $target || ($floor ne "" && $setup < $floor)} break
          set previous $cell
        }
        if {$floor eq ""} {
          puts [format "eco: %s %s before %d loads of %s, %.1f ps" [$inst getName] \
            [[$inst getMaster] getName] [llength $pins] [get_full_name $net] $slack]
          if {$slack >= $target} break
        } else {
          puts [format "eco: %s %s before %d loads of %s, hold %.1f ps, setup %.1f ps" [$inst getName] \
            [[$inst getMaster] getName] [llength $pins] [get_full_name $net] $slack $setup]
          if {$slack >= $target || $setup < $floor + 20.0} break
        }
      }
    }
  }
}

# Return the signal nets of the cells beside the given ones
# A neighbour lies within x_margin um in the same row or in an abutting row
# (the rows touch, so a margin of 0 in y takes them). A margin of 1 um in both
# directions reached eight rows and 17,186 nets for 839 cells at the top, and the
# router then redid nearly the whole top. Clock nets are left out: rerouted under
# the tree's double-spacing rule, the leaf nets of neighbours gave 1,641 spacing
# markers against the rails on M1 and M2 that no later iteration removed.
proc neighbour_nets {cells x_margin y_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad_x [expr {int($x_margin * $dbu)}]
  set pad_y [expr {int($y_margin * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx $by" $inst
      }
    }
  }
  set nets {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $pad_x}]
    set y0 [expr {[$box yMin] - $pad_y}]
    set x1 [expr {[$box xMax] + $pad_x}]
    set y1 [expr {[$box yMax] + $pad_y}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} continue
        foreach other [dict get $bins "$bx $by"] {
          if {[[$other getMaster] isBlock]} continue
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              lappend nets $net
            }
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Run the detailed router, and on a pin without access point redo its neighbours
# DRT-1231 names a pin of an untouched cell beside an edited one that the router
# could not reach while the cell's old wires stood. The wires of every net within
# 1 um of that cell are removed and the router runs again, three times at most.
proc detailed_route_retry {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log $::env(LOG_DIR)/6_eco_droute_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {log_cmd detailed_route {*}$args} message]
    utl::teeFileEnd
    if {!$failed} return
    set in [open $log r]
    set text [read $in]
    close $in
    set cells {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set name [regsub {/[^/]+$} $pin ""]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
    if {$attempt >= 3 || ![llength $cells]} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set nets [neighbour_nets [lsort -unique $cells] 1.0 1.0]
    destroy_wires $nets
    puts "eco: DRT-1231 on [llength $cells] cells, attempt [expr {$attempt + 1}] with [llength $nets] more nets rerouted"
  }
}

# Reroute the nets of the markers that the router left
# The top's ECO route kept 100 markers, 18 of them shorts, from its third
# iteration to its 64th. With the wires of every signal net named in them
# removed, the router cleared them all in six iterations on a copy of that
# database. A marker still left after two such passes stops the stage.
proc reroute_markers {report args} {
  set block [ord::get_db_block]
  for {set pass 1} {1} {incr pass} {
    set in [open $report r]
    set text [read $in]
    close $in
    set count [regexp -all {violation type:} $text]
    if {!$count} return
    if {$pass > 2} {
      error "eco: $count router markers left after two passes, see $report"
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "eco: $count router markers name no signal net, see $report"
    }
    destroy_wires $nets
    puts "eco: $count router markers, pass $pass reroutes their [llength $nets] signal nets"
    log_cmd detailed_route {*}$args
  }
}

# Legalize the edited cells and reroute their nets
# Every other cell is locked, so only new and resized cells move. The wires of each
# net whose pins changed are removed, and global and detailed routing redo them.
# -max_displacement goes to the legalizer, -neighbours {x y} adds the nets of the
# cells within those margins of an edited one, and -retry 1 reroutes after DRT-1231.
proc reroute {edited nets args} {
  set options [dict merge {-max_displacement {} -neighbours {} -retry 0} $args]
  set block [ord::get_db_block]
  set moving {}
  foreach inst $edited {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [dict get $options -max_displacement]]} {
    detailed_placement -max_displacement [dict get $options -max_displacement]
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  lappend nets {*}[cell_nets $edited]
  if {[llength [dict get $options -neighbours]]} {
    foreach net [neighbour_nets $edited {*}[dict get $options -neighbours]] {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  destroy_wires $nets
  puts "eco: [llength $edited] cells placed, [llength $nets] nets to reroute"
  global_route -end_incremental

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args]
  set start [clock seconds]
  if {[dict get $options -retry]} {
    detailed_route_retry {*}$route_args
  } else {
    log_cmd detailed_route {*}$route_args
  }
  reroute_markers $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args
  puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}
