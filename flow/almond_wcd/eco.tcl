# Almond-WCD top ECO

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(TOP_ECO_SOURCE)

# Load the routed top at every corner that sign-off judges
# The flow's own corners are slow and fast; sign-off reads hold at the typical
# corner as well.
set ::env(CORNERS) {slow typical fast}
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(SLICE_VIEWS)/wcd_slice_typical.lib"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Read routed parasitics at every corner
# Read once, they serve the slow corner alone.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}
read_parasitics $source_dir/6_final.spef

# Read the functional constraints against the built tree
# Sign-off's func mode holds scan_en low; the flow's own reading leaves it free
# and times a path through it that sign-off never sees.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC)

puts "eco: before the edits"
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] clock_tools.tcl]

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [point_of [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Return the signal nets of the cells beside the given ones
# A neighbour lies within x_margin um in the same row or in an abutting row
# (the rows touch, so a margin of 0 in y takes them). A margin of 1 um in both
# directions reached eight rows and 17,186 nets for 839 cells, and the router then
# redid nearly the whole top. Clock nets are left out: rerouted under the tree's
# double-spacing rule, the leaf nets of neighbours gave 1,641 spacing markers
# against the rails on M1 and M2 that no later iteration removed.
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

# Legalize the edited cells and reroute their nets
# Every other cell is locked, so only new and resized cells move. The wires of each
# net whose pins changed are removed, and global and detailed routing redo them.
proc reroute {} {
  set block [ord::get_db_block]
  set edited [lsort -unique $::edited]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $edited $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Repeaters on paths over a slice land up to 90 um from the nearest row
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets $::changed_nets
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  # Add the nets of the edited cells' neighbours
  # The router could not reach a pin of an untouched cell beside a new one
  # (DRT-1231) while that cell's old wires stood, so they are redone as well.
  foreach net [neighbour_nets $edited 0.5 0.0] {
    lappend nets $net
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
  detailed_route_retry -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  set ::edited {}
  set ::changed_nets {}
}

# Extract the rerouted top and read it at every corner
proc extract {name} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_parasitics $::env(OBJECTS_DIR)/$name.spef
  puts "eco: after $name"
  report_worst_slack -max
  report_worst_slack -min
}

# Remove the filler cells
remove_fillers

set ::edited {}
set ::changed_nets {}

# Find clock nets whose wires are too long for their drivers
# The tree's repair left a few clock wires of 300 um that reach 390 ps of slew
# at the slow corner once extracted, beyond the Liberty limit of 320 ps. Nets over
# 250 ps get a BUFx12 every 60 um from their driver towards their loads.
set clock_slew_select 250.0
set hop_cell BUFx12_ASAP7_75t_L
set hop 60.0
set long_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set loads {}
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [point_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    set worst [expr {max($worst, $slew)}]
    lappend loads [get_full_name $pin]
  }
  if {$worst > $clock_slew_select} {
    set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    dict set long_clock_nets [$net getName] [list $driver $loads $worst $middle]
  }
}

# Take the tree's spacing rules off the clock nets
# In a new session the detailed router reads the clock pins beside the rails as
# breaking the tree's double-spacing rule: one pass over the untouched final
# database gave more than 1,100 markers, mostly on M1 and M2. No iteration can
# remove them, so the router kept ripping up clock nets across region C. The
# clock wires stay as routed, and new ones take the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rule taken off $ndr_nets nets"

global_route -start_incremental

# Repeat each long clock wire every hop from its driver to its loads
dict for {net_name entry} $long_clock_nets {
  lassign $entry driver loads worst middle
  set points [lrange [path_points [list [point_of $driver] $middle] $hop] 1 end]
  lappend ::changed_nets [$block findNet $net_name]
  drive_through $loads $points $hop_cell clkrepeat
  puts [format "eco: clock net %s at %.1f ps of slew, %d repeaters" $net_name $worst [llength $points]]
}

# Run a repair command and mark the cells that it added or resized as edited
proc repair_and_mark {label args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  {*}$args
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend ::edited $inst
      incr repaired
    }
  }
  puts "eco: $label added or resized $repaired cells"
}

# Return the worst slack of paths to the pins, hold or setup
proc pin_slack {pins delay} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay $delay -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Put delay cells ahead of the hold endpoints under the selection
# Every endpoint below 2 ps at any corner gets a delay cell; one cell serves the
# endpoints of a net below 6 ps, placed at their centroid. It grows from HB1 to
# HB4 until they read 6 ps at every corner, and a second stage follows if HB4 is
# not enough. A cell that takes the endpoints' setup slack under 5 ps is taken
# back one size. At 12 ps the selection took 755 nets, a class rather than the
# last few: on this top's routed database 55 endpoints read below 0 at the fast
# corner, 32 more below 2 ps and 533 between 8 and 12 ps.
set hold_select 2.0
set hold_target 6.0
set setup_floor 5.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {} {
  global hold_select hold_target setup_floor delay_cells
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_target] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      dict lappend endpoints [get_nets -of_objects $pin] [list $pin [get_property $path slack]]
    }
    set selected {}
    dict for {net entries} $endpoints {
      if {[tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] < $hold_select} {
        dict set selected $net [lsort -unique [lmap entry $entries {lindex $entry 0}]]
      }
    }
    puts "eco: hold round $round, [dict size $selected] nets with endpoints under $hold_select ps"
    if {![dict size $selected]} break

    dict for {net pins} $selected {
      lappend ::changed_nets [sta::sta_to_db_net $net]
      for {set stage 0} {$stage < 3} {incr stage} {
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
          -location [centroid $pins] -buffer_name hold_eco -net_name net_hold_eco]
        set inst [sta::sta_to_db_inst $buffer]
        lappend ::edited $inst
        set previous ""
        foreach cell $delay_cells {
          if {[[$inst getMaster] getName] ne $cell} {
            replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
          }
          set setup [pin_slack $pins max]
          if {$setup < $setup_floor && $previous ne ""} {
            replace_cell $buffer [lindex [get_lib_cells */$previous] 0]
            set setup [pin_slack $pins max]
            set slack [pin_slack $pins min]
            break
          }
          set slack [pin_slack $pins min]
          if {$slack >= $hold_target || $setup < $setup_floor} break
          set previous $cell
        }
        puts [format "eco: %s %s before %d loads of %s, hold %.1f ps, setup %.1f ps" [$inst getName] \
          [[$inst getMaster] getName] [llength $pins] [get_full_name $net] $slack $setup]
        if {$slack >= $hold_target || $setup < $setup_floor + 20.0} break
      }
    }
  }
}

# Edit and route in at most two rounds
# A round repairs slew and setup, puts delay cells on the hold endpoints, and
# routes all its edits at once, since each call of the detailed router works over
# the whole top (about 20 minutes). Edits are chosen on the routed parasitics,
# with the new short nets unextracted until the round ends, so a second round
# takes what the first left.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
for {set pass 1} {$pass <= $rounds} {incr pass} {
  if {$pass > 1} {
    set misses [expr {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0
                      || [sta::max_slew_violation_count] > 0}]
    if {!$misses} break
    global_route -start_incremental
  }
  # Slew on the routed parasitics
  # The flow's repairs ran on estimated wires, and long nets came out over the
  # slew limit once extracted. The margin keeps the new wires inside it.
  repair_and_mark "repair_design, round $pass" repair_design -slew_margin 20 -cap_margin 10
  repair_and_mark "repair_timing for setup, round $pass" repair_timing -setup -setup_margin 5 \
    -skip_pin_swap -skip_gate_cloning
  # Free the delay cells for the hold step alone
  # The platform bars every cell with xp in its name, the HB delay cells among
  # them. Freed during repair_design, they served as repeaters: an HB1 on a
  # 19 fF net gave 159 ps and 368 ps of slew, and setup fell to -39.7 ps.
  unset_dont_use [get_lib_cells */HB*]
  repair_hold
  set_dont_use [get_lib_cells */HB*]
  reroute
  extract 6_eco_$pass
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the fill stage of the variant
# ORFS copies the route stage's SDC as the final one, and this variant has no route stage.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
