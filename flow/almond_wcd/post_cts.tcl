# Almond-WCD top after clock tree

source [file join [file dirname [info script]] clock_tools.tcl]
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set_propagated_clock [all_clocks]

# Both corners are loaded, so the late arrival is the slow corner's and the
# early arrival the fast corner's. The core_clk tree has no generated clock that
# could mix them.
proc register_arrivals {} {
  estimate_parasitics -placement
  set slow {}
  set fast {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_slice_* [get_full_name $pin]]} continue
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Legalize new clock cells before their arrivals are read
# Repeaters land where their wires run, often over a slice, and legalizing
# moved one 77 um, which put four slices 63 ps (fast) later than they had been
# balanced.
proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Repeat the long clock wires
# Clock nets over 120 um get repeaters here, ahead of the balancing below, so
# that neither the balance nor the clock slew depends on a later repair.
repair_clock_nets -max_wire_length 120
legalize

# Drive a clock pin through repeaters from an earlier net of the tree
# The lowest net up the tree is taken whose arrival (fast), plus 0.33 ps a um
# of repeated wire to the pin and the delay below the pin, stays under the
# target. Buffers left without loads go.
set ::tap_cell BUFx12_ASAP7_75t_L
set ::hop 60.0
set ::fast_rate 0.33

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    set driver [driver_of $net last]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc retap {inst_name term_name below target} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
  lassign [point_of $iterm] pin_x pin_y
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net last]
    if {$driver eq ""} { return "" }
    set driver_inst [$driver getInst]
    lassign [point_of $driver] x y
    set arrival [get_property [sta::find_pin [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_min_rise]
    set estimate [expr {$arrival + $::fast_rate * (abs($x - $pin_x) + abs($y - $pin_y)) + $below}]
    if {$estimate <= $target} break
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  remove_unloaded_buffers $old_net
  # Re-estimate before the repeaters go in: insert_buffer refuses stale parasitics
  estimate_parasitics -placement
  set points [lrange [path_points [list [list $x $y] [list $x $pin_y] [list $pin_x $pin_y]] $::hop] 1 end]
  drive_through [list $inst_name/$term_name] $points $::tap_cell clktap
  return [format "tapped from %s at %.1f %.1f, %d repeaters, estimate %.1f ps" \
    [$net getName] $x $y [llength $points] $estimate]
}

# Balance each slice against the top's registers at both corners
# The tree builder balances a slice pin plus the view's clock tree path against
# the registers at one corner. The top's tree is mostly buffers and the path to
# a slice pin mostly wire, so the two scale apart between corners, and the top's
# registers came about 110 ps after the slice's mean internal arrival at the slow
# corner and level with it at the fast one. Delay cells at a slice pin move its
# arrival at both corners, and the count that splits the difference leaves the
# interface equal hold room in both directions at either corner.
set slow_latency [block_clock_latency $::env(SLICE_VIEWS)/wcd_slice_slow.lib core_clk]
set fast_latency [block_clock_latency $::env(SLICE_VIEWS)/wcd_slice_fast.lib core_clk]
set slow_inside [mean $slow_latency]
set fast_inside [mean $fast_latency]
puts [format "post_cts: slice internal clock latency %.1f to %.1f ps (slow), %.1f to %.1f ps (fast)" \
  {*}$slow_latency {*}$fast_latency]

set slow_step 25.0
set fast_step 14.0
set slice_pads {}
for {set round 0} {$round < 4} {incr round} {
  lassign [register_arrivals] slow fast
  set slow_registers [mean $slow]
  set fast_registers [mean $fast]
  set added 0
  foreach inst [get_cells -filter "ref_name == wcd_slice" *] {
    set name [get_full_name $inst]
    set pin [get_pins $name/core_clk]
    set slow_gap [expr {$slow_registers - [get_property $pin arrival_max_rise] - $slow_inside}]
    set fast_gap [expr {$fast_registers - [get_property $pin arrival_min_rise] - $fast_inside}]
    set count [expr {int(floor(($slow_gap + $fast_gap) / ($slow_step + $fast_step) + 0.5))}]
    puts [format "post_cts: %s registers minus slice %.1f ps (slow) %.1f ps (fast), %d delay cells" \
      $name $slow_gap $fast_gap $count]
    if {$count < 0 && ![dict exists $slice_pads $name]} {
      set fast_target [expr {$fast_registers - $fast_inside - 20.0}]
      set result [retap $name core_clk 0.0 $fast_target]
      puts "post_cts: $name late at both corners, $result"
      if {$result ne ""} {
        dict set slice_pads $name [list 0 $slow_gap $fast_gap]
        incr added
      }
      continue
    }
    if {$count < 0} {
      puts "post_cts: $name still late at both corners, left as it is"
      continue
    }
    if {$round > 0 && [dict exists $slice_pads $name]} {
      lassign [dict get $slice_pads $name] cells slow_before fast_before
      if {$cells > 0} {
        set slow_step [expr {($slow_before - $slow_gap) / $cells}]
        set fast_step [expr {($fast_before - $fast_gap) / $cells}]
      }
    }
    set location [point_of [[$block findInst $name] findITerm core_clk]]
    for {set index 0} {$index < $count} {incr index} {
      clock_buffer $delay_cell [list $name/core_clk] $location clkpad_$name
    }
    dict set slice_pads $name [list $count $slow_gap $fast_gap]
    incr added $count
  }
  if {!$added} break
  legalize
}

# Bring the port registers within the port skew budget
# Port budgets count from the mean arrival of all core_clk registers, and every
# port register must lie within 58.8 ps of it at every corner. Groups are the
# clock gates, or the leaf buffers of free registers, above the port registers.
set port_registers [port_register_names]
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  dict set core_pins [[$db_pin getInst] getName] [list $pin $db_pin]
}
puts "post_cts: [dict size $port_registers] port registers"

proc port_groups {port_registers core_pins} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $core_pins $name]} continue
    lassign [dict get $core_pins $name] pin db_pin
    set group [clock_group_pin $db_pin]
    if {$group eq ""} continue
    dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $groups
}

proc group_offsets {arrivals slow_mean fast_mean} {
  set slow {}
  set fast {}
  foreach pair $arrivals {
    lappend slow [lindex $pair 0]
    lappend fast [lindex $pair 1]
  }
  return [list [expr {[mean $slow] - $slow_mean}] [expr {[mean $fast] - $fast_mean}]]
}

# Lift each late group to an earlier tap of the tree
# The tree builder reaches the peer port registers and their neighbours in the
# die's south-west corner over a 300 um leaf wire from region C, about 100 ps
# (fast) after the mean. Each such group, of port registers or not, is driven
# instead from an earlier net whose estimate stays under the mean.
set late_limit 30.0
lassign [register_arrivals] slow fast
set slow_mean [mean $slow]
set fast_mean [mean $fast]
set core_registers {}
dict for {name pins} $core_pins {
  if {![[[[lindex $pins 1] getInst] getMaster] isBlock]} { dict set core_registers $name 1 }
}
set lifted 0
dict for {group arrivals} [port_groups $core_registers $core_pins] {
  lassign [group_offsets $arrivals $slow_mean $fast_mean] slow_offset fast_offset
  if {$fast_offset <= $late_limit} continue
  lassign $group inst_name term_name
  set below [expr {$fast_offset + $fast_mean - [get_property [sta::find_pin $inst_name/$term_name] arrival_min_rise]}]
  set result [retap $inst_name $term_name $below $fast_mean]
  if {$result eq ""} {
    puts "post_cts: no earlier tap for $inst_name/$term_name"
    continue
  }
  puts [format "post_cts: %s/%s %.1f ps late (fast), %s" $inst_name $term_name $fast_offset $result]
  incr lifted
}
puts "post_cts: $lifted late groups lifted"
legalize

# Delay each early group toward the mean
# A count of delay cells that splits its error between the corners is added at
# the gate's clock pin or the leaf buffer's input.
set early_limit 20.0
for {set round 0} {$round < 3} {incr round} {
  lassign [register_arrivals] slow fast
  set slow_mean [mean $slow]
  set fast_mean [mean $fast]
  set padded 0
  set buffers 0
  dict for {group arrivals} [port_groups $port_registers $core_pins] {
    lassign [group_offsets $arrivals $slow_mean $fast_mean] slow_offset fast_offset
    if {$fast_offset >= -$early_limit && $slow_offset >= -$early_limit} continue
    set count [expr {int(floor(-($slow_offset + $fast_offset) / ($slow_step + $fast_step) + 0.5))}]
    if {$count < 1} continue
    lassign $group inst_name term_name
    set location [point_of [[$block findInst $inst_name] findITerm $term_name]]
    set loads [list $inst_name/$term_name]
    for {set index 0} {$index < $count} {incr index} {
      set loads [list [clock_buffer $delay_cell $loads $location clkport]/A]
    }
    incr padded
    incr buffers $count
  }
  puts [format "post_cts: mean %.1f ps (slow) %.1f ps (fast), %d early port groups delayed by %d cells" \
    $slow_mean $fast_mean $padded $buffers]
  if {!$padded} break
  legalize
}

# Report the balance by sink class
lassign [register_arrivals] slow fast
puts [format "post_cts: registers %.1f to %.1f ps, mean %.1f (slow); %.1f to %.1f ps, mean %.1f (fast)" \
  [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] \
  [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [mean $fast]]
foreach inst [get_cells -filter "ref_name == wcd_slice" *] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  puts [format "post_cts: %s internal mean %.1f ps (slow) %.1f ps (fast)" [get_full_name $inst] \
    [expr {[get_property $pin arrival_max_rise] + $slow_inside}] [expr {[get_property $pin arrival_min_rise] + $fast_inside}]]
}
set port_slow {}
set port_fast {}
foreach name [dict keys $port_registers] {
  if {![dict exists $core_pins $name]} continue
  set pin [lindex [dict get $core_pins $name] 0]
  lappend port_slow [expr {[get_property $pin arrival_max_rise] - [mean $slow]}]
  lappend port_fast [expr {[get_property $pin arrival_min_rise] - [mean $fast]}]
}
puts [format "post_cts: core_clk port registers %.1f to %.1f ps from the mean (slow), %.1f to %.1f ps (fast)" \
  [tcl::mathfunc::min {*}$port_slow] [tcl::mathfunc::max {*}$port_slow] \
  [tcl::mathfunc::min {*}$port_fast] [tcl::mathfunc::max {*}$port_fast]]

# Reread the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every cell with xp in its name, the HB delay cells among them.
unset_dont_use [get_lib_cells */HB*]

# Repair slew on the new nets, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
