# Almond-WCD top after clock tree

source [file join [file dirname [info script]] clock_tools.tcl]
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set pad_slow 25.0
set pad_fast 14.0
set_propagated_clock [all_clocks]

# Read clock arrivals without the derates
# Both corners are loaded, so the late arrival is the slow corner's and the
# early arrival the fast corner's. The core_clk tree has no generated clock that
# could mix them. The constraints derate every late arrival by 1.05 and every
# early one by 0.95, while a slice's internal latency from its view is not
# derated, so balancing derated arrivals put the slices 14 ps late at SS and
# 8 ps early at FF against the clock report. Arrivals are compared at their
# nominal value, as the clock report and the port budgets take them.
proc late_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc early_arrival {pin} {
  return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

proc register_arrivals {} {
  estimate_parasitics -placement
  set slow {}
  set fast {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_slice_* [get_full_name $pin]]} continue
    lappend slow [late_arrival $pin]
    lappend fast [early_arrival $pin]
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
    set arrival [early_arrival [sta::find_pin [$driver_inst getName]/[[$driver getMTerm] getName]]]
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

# Feed the slices and the outlying register groups from a common trunk
# The tree holds the sinks of region C and the host column alone. Each slice
# pin, and each group of registers outside that area, gets a repeated feed from
# the clock port, and a chain of delay cells between the port and the tree's
# root then delays the tree to the latest feed. Every other feed taps the trunk
# at the point that balances it, so top-to-top paths in region C share the
# whole trunk and the others share it up to their tap.
set slow_latency [block_clock_latency $::env(SLICE_VIEWS)/wcd_slice_slow.lib core_clk]
set fast_latency [block_clock_latency $::env(SLICE_VIEWS)/wcd_slice_fast.lib core_clk]
set slow_inside [mean $slow_latency]
set fast_inside [mean $fast_latency]
puts [format "post_cts: slice internal clock latency %.1f to %.1f ps (slow), %.1f to %.1f ps (fast)" \
  {*}$slow_latency {*}$fast_latency]

set port [$block findBTerm core_clk]
set ::port_net [$port getNet]
set port_net $::port_net
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]
set tree_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

# Drive everything from one root buffer at the pin
# The constraints drive the clock port from a BUFx4, which took 90 ps (SS) into
# the first repeaters of twelve feeds.
estimate_parasitics -placement
set root [clock_buffer BUFx16f_ASAP7_75t_SL $tree_pins [list $port_x $port_y] clkroot]
set ::port_net [[[$block findInst $root] findITerm Y] getNet]
set port_net $::port_net
# Build the trunk like the feeds
# A feed is mostly wire and scales by about 1.5 from FF to SS, a lone buffer by
# 1.9. Trunk stages of the feeds' cell alternate between two spots 100 um apart,
# so that each drives as much wire as a feed repeater and the trunk scales with
# the feeds it balances.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_span 100.0
proc trunk_spot {index} {
  return [list [expr {$::trunk_x + ($index % 2 ? 0.0 : $::trunk_span)}] $::trunk_y]
}
set ::trunk_x $port_x
set ::trunk_y [expr {$port_y + 4.0}]
set ::trunk_span $trunk_span

# Feeds use SLVT BUFx16f every 120 um
# Over the 620 um to u_slice_4 this took 350 ps at SS against 482 ps with LVT
# BUFx12 every 60 um, on estimated wires.
set feed_cell BUFx16f_ASAP7_75t_SL
set feed_hop 120.0
set ::feeds {}

# Return the first cell of a chain named by prefix on a net, or NULL
proc chain_start {net prefix} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $prefix* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set ::port_register_set [port_register_names]

# Group the outlying sinks in clusters of at most 60 um
set clusters {}
foreach sink [lsort -real -index 2 [lsort -real -index 3 $::satellite_sinks]] {
  lassign $sink inst_name term_name x y
  set found -1
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] cx cy members
    if {abs($cx - $x) + abs($cy - $y) <= 60.0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend clusters [list $x $y [list $sink]]
  } else {
    lassign [lindex $clusters $found] cx cy members
    lappend members $sink
    set count [llength $members]
    set clusters [lreplace $clusters $found $found \
      [list [expr {$cx + ($x - $cx) / $count}] [expr {$cy + ($y - $cy) / $count}] $members]]
  }
}

# Drive each cluster from a leaf buffer of its own
# A clock gate among them gets a driver and a buffer for every 16 registers
# below it, since the tree builder never saw its gated net.
set gate_groups 0
set ::gate_parts {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy members
  set name clksat_$index
  incr index
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_cell] $name]
  $leaf setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  [$leaf findITerm A] connect $port_net
  set registers {}
  set free {}
  foreach member $members {
    lassign $member inst_name term_name
    set inst [$block findInst $inst_name]
    [$inst findITerm $term_name] connect $leaf_net
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $inst_name/$term_name
      lappend free $inst_name/$term_name
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[point_of $iterm]]
      }
    }
    foreach load $loads { lappend registers [lindex $load 0] }
    if {[llength $loads] <= 16} continue
    estimate_parasitics -placement
    clock_buffer BUFx12_ASAP7_75t_SL [lmap load $loads {lindex $load 0}] [point_of [$inst findITerm GCLK]] clkgate
    set loads [lsort -real -index 2 $loads]
    set parts [expr {int(ceil([llength $loads] / 16.0))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set px [mean [lmap load $part {lindex $load 1}]]
      set py [mean [lmap load $part {lindex $load 2}]]
      lappend ::gate_parts [clock_buffer BUFx8_ASAP7_75t_SL [lmap load $part {lindex $load 0}] [list $px $py] clkgate]
      incr gate_groups
    }
  }

  # Give the free registers a leaf of their own beside the clock gates, so that
  # the port group steps below can delay them apart from the gated ones
  if {[llength $free] && [llength $free] < [llength $members]} {
    estimate_parasitics -placement
    clock_buffer BUFx8_ASAP7_75t_SL $free [list $cx $cy] clkfree
  }
  set port_pins {}
  foreach register $registers {
    if {[dict exists $::port_register_set [lindex [split $register /] 0]]} { lappend port_pins $register }
  }
  if {[llength $port_pins]} {
    set registers $port_pins
  }
  dict set ::feeds $name [list cluster $name/A $registers]
  puts [format "post_cts: %s at %.1f %.1f drives %d sinks, balanced on %d registers" $name $cx $cy [llength $members] [llength $registers]]
}
puts "post_cts: [llength $clusters] outlying clusters, $gate_groups leaf buffers below their clock gates"
foreach entry $::slice_clock_pins {
  set name [lindex $entry 0]
  [[$block findInst $name] findITerm core_clk] connect $port_net
  dict set ::feeds $name [list slice $name/core_clk {}]
}

# Route a repeated feed from the port to each
# The feeds run north from the port through region C and then along the lanes,
# where the repeaters find rows. Feeds to the peer column run west along the
# peer lane under the slices first.
set west_edge [ord::dbu_to_microns [[[$block findInst u_slice_7] getBBox] xMin]]
set lane_top [ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] yMax]]
dict for {name feed} $::feeds {
  lassign $feed kind pin
  lassign [point_of [sta::sta_to_db_pin [get_pins $pin]]] pin_x pin_y
  estimate_parasitics -placement
  if {$pin_x < $west_edge && $pin_y < $lane_top} {
    set corner [list $pin_x $port_y]
  } else {
    set corner [list $port_x $pin_y]
  }
  set points [path_points [list [list $port_x $port_y] $corner [list $pin_x $pin_y]] $feed_hop]
  drive_through [list $pin] $points $feed_cell clkfeed_$name
  puts [format "post_cts: %s fed through %d repeaters over %.1f um" $name [llength $points] \
    [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]]
}
legalize

# Level the leaf buffers below each outlying clock gate
# The buffers along the peer column sit up to 75 um from their gate's driver,
# and its port registers spread over 85 ps at SS. Each earlier buffer gets the
# delay cells that bring it to the latest of its gate, the error split between
# the corners.
estimate_parasitics -placement
set part_groups {}
foreach part $::gate_parts {
  set driver [[driver_of [[[$block findInst $part] findITerm A] getNet]] getInst]
  dict lappend part_groups [$driver getName] $part
}
set part_pads 0
dict for {driver parts} $part_groups {
  set slow {}
  set fast {}
  foreach part $parts {
    lappend slow [late_arrival [get_pins $part/Y]]
    lappend fast [early_arrival [get_pins $part/Y]]
  }
  set slow_latest [tcl::mathfunc::max {*}$slow]
  set fast_latest [tcl::mathfunc::max {*}$fast]
  foreach part $parts slow_part $slow fast_part $fast {
    set count [expr {int(floor(($slow_latest - $slow_part + $fast_latest - $fast_part) / 39.0 + 0.5))}]
    set loads [list $part/A]
    set location [point_of [[$block findInst $part] findITerm A]]
    for {set index 0} {$index < $count} {incr index} {
      set loads [list [clock_buffer $delay_cell $loads $location clkpart]/A]
      incr part_pads
    }
  }
}
puts "post_cts: $part_pads delay cells level the leaf buffers below [dict size $part_groups] outlying clock gates"
legalize

# Return each feed's arrival at both corners
# A slice counts its mean internal latency from its view, and a cluster the
# mean of its port registers, or of all its registers when it has none, since
# the port registers must lie within 58.8 ps of the mean.
proc feed_arrivals {slow_inside fast_inside} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name feed} $::feeds {
    lassign $feed kind pin registers
    if {$kind eq "slice"} {
      set sta_pin [get_pins $pin]
      dict set arrivals $name [list [expr {[late_arrival $sta_pin] + $slow_inside}] \
        [expr {[early_arrival $sta_pin] + $fast_inside}]]
    } else {
      set slow {}
      set fast {}
      foreach register $registers {
        set sta_pin [sta::find_pin $register]
        lappend slow [late_arrival $sta_pin]
        lappend fast [early_arrival $sta_pin]
      }
      dict set arrivals $name [list [mean $slow] [mean $fast]]
    }
  }
  return $arrivals
}

# Move a feed's first repeater, or its end when it has none, to another net
proc tap_feed {name net} {
  set first NULL
  foreach candidate [concat [list $::port_net] $::trunk_nets] {
    set first [chain_start $candidate clkfeed_$name]
    if {$first ne "NULL"} break
  }
  if {$first eq "NULL"} {
    set pin [sta::sta_to_db_pin [get_pins [lindex [dict get $::feeds $name] 1]]]
    $pin disconnect
    $pin connect $net
    return
  }
  set input [$first findITerm A]
  $input disconnect
  $input connect $net
}

# Size the trunk from the latest feed
# A feed that needs n trunk stages to meet the registers is tapped n stages
# before the trunk's end. The count splits each error between the corners.
lassign [register_arrivals] slow fast
set slow_registers [mean $slow]
set fast_registers [mean $fast]
puts [format "post_cts: tree registers mean %.1f ps (slow) %.1f ps (fast) before the trunk" $slow_registers $fast_registers]
# Measure one trunk stage with its wire
# The tree's root pins are the root buffer's loads other than the feeds.
set tree_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clkfeed_* [[$iterm getInst] getName]]} {
    lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
estimate_parasitics -placement
set trunk_top [clock_buffer $trunk_cell $tree_pins [trunk_spot 0] clktrunk]
legalize
lassign [register_arrivals] slow fast
set slow_registers [mean $slow]
set fast_registers [mean $fast]
set stage_in [get_pins $root/Y]
set stage_out [get_pins $trunk_top/Y]
set slow_step [expr {[late_arrival $stage_out] - [late_arrival $stage_in]}]
set fast_step [expr {[early_arrival $stage_out] - [early_arrival $stage_in]}]
puts [format "post_cts: one trunk stage %.1f ps (slow) %.1f ps (fast)" $slow_step $fast_step]
set stages {}
dict for {name pair} [feed_arrivals $slow_inside $fast_inside] {
  lassign $pair slow_feed fast_feed
  set count [expr {int(floor(($slow_feed - $slow_registers + $fast_feed - $fast_registers) / ($slow_step + $fast_step) + 0.5))}]
  dict set stages $name $count
  puts [format "post_cts: %s feed minus registers %.1f ps (slow) %.1f ps (fast), %d trunk stages" \
    $name [expr {$slow_feed - $slow_registers}] [expr {$fast_feed - $fast_registers}] $count]
}
set trunk_length [expr {1 + [tcl::mathfunc::max 0 {*}[dict values $stages]]}]
dict for {name count} $stages {
  dict incr stages $name
}

# Build the rest of the trunk between the root buffer and the tree
set loads [list $trunk_top/A]
for {set index 1} {$index < $trunk_length} {incr index} {
  set loads [list [clock_buffer $trunk_cell $loads [trunk_spot $index] clktrunk]/A]
}
set ::trunk_nets [list $port_net]
for {set index 0} {$index < $trunk_length} {incr index} {
  set stage [chain_start [lindex $::trunk_nets end] clktrunk]
  if {$stage eq "NULL"} { error "post_cts: trunk stage $index not found" }
  lappend ::trunk_nets [[$stage findITerm Y] getNet]
}
puts "post_cts: trunk of $trunk_length $trunk_cell stages ahead of [llength $tree_pins] tree roots"

# Tap each feed from the trunk
set taps {}
dict for {name count} $stages {
  set tap [expr {min($trunk_length, max(0, $trunk_length - $count))}]
  tap_feed $name [lindex $::trunk_nets $tap]
  dict set taps $name $tap
}
legalize

# Trim each feed to the registers at both corners
# A tap moves a feed by one trunk stage, and rounding to the nearest stage
# made slices swing between two taps from round to round (52 ps at SS). Taps
# are therefore chosen so that a feed stays early, and delay cells at the fed
# pin then close the rest, since added delay only ever moves a feed later.
# The clusters go first, because their registers count in the mean that the
# slices are trimmed to.
proc feed_gaps {names slow_inside fast_inside} {
  lassign [register_arrivals] slow fast
  set slow_registers [mean $slow]
  set fast_registers [mean $fast]
  set gaps {}
  dict for {name pair} [feed_arrivals $slow_inside $fast_inside] {
    if {$name ni $names} continue
    lassign $pair slow_feed fast_feed
    dict set gaps $name [list [expr {$slow_registers - $slow_feed}] [expr {$fast_registers - $fast_feed}]]
  }
  return $gaps
}

set clusters_first {}
set slices_last {}
dict for {name feed} $::feeds {
  if {[lindex $feed 0] eq "slice"} { lappend slices_last $name } else { lappend clusters_first $name }
}
set feed_pads {}
foreach names [list $clusters_first $slices_last] {
  # Move each tap to the latest stage that keeps the feed early
  # A feed within a third of a stage late stays, and a feed moves one way only:
  # a cluster moved one stage earlier came out most of a stage early, since its
  # own registers move the mean.
  set moves {}
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {name gap} [feed_gaps $names $slow_inside $fast_inside] {
      lassign $gap slow_gap fast_gap
      set count [expr {int(floor(($slow_gap + $fast_gap) / ($slow_step + $fast_step) + 0.33))}]
      if {[dict exists $moves $name] && $count * [dict get $moves $name] < 0} {
        set count 0
      }
      set tap [dict get $taps $name]
      set later [expr {min($trunk_length, max(0, $tap + $count))}]
      puts [format "post_cts: %s registers minus feed %.1f ps (slow) %.1f ps (fast), tap %d to %d" \
        $name $slow_gap $fast_gap $tap $later]
      if {$later == $tap} continue
      tap_feed $name [lindex $::trunk_nets $later]
      dict set taps $name $later
      dict set moves $name [expr {$later > $tap ? 1 : -1}]
      incr changed
    }
    if {!$changed} break
    legalize
  }

  # Close the rest with delay cells at the fed pin
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {name gap} [feed_gaps $names $slow_inside $fast_inside] {
      lassign $gap slow_gap fast_gap
      set count [expr {int(floor(($slow_gap + $fast_gap) / ($pad_slow + $pad_fast) + 0.5))}]
      puts [format "post_cts: %s registers minus feed %.1f ps (slow) %.1f ps (fast), tap %d, %d delay cells" \
        $name $slow_gap $fast_gap [dict get $taps $name] [expr {max(0, $count)}]]
      if {$count < 1} continue
      set pin [lindex [dict get $::feeds $name] 1]
      set location [point_of [sta::sta_to_db_pin [get_pins $pin]]]
      estimate_parasitics -placement
      set loads [list $pin]
      for {set index 0} {$index < $count} {incr index} {
        set loads [list [clock_buffer $delay_cell $loads $location clkpad_$name]/A]
      }
      dict incr feed_pads $name $count
      incr changed
    }
    if {!$changed} break
    legalize
  }
}
dict for {name gap} [feed_gaps [dict keys $::feeds] $slow_inside $fast_inside] {
  puts [format "post_cts: %s trimmed, registers minus feed %.1f ps (slow) %.1f ps (fast), tap %d, %d delay cells" \
    $name {*}$gap [dict get $taps $name] [expr {[dict exists $feed_pads $name] ? [dict get $feed_pads $name] : 0}]]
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
    dict lappend groups $group [list [late_arrival $pin] [early_arrival $pin]]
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
  set below [expr {$fast_offset + $fast_mean - [early_arrival [sta::find_pin $inst_name/$term_name]]}]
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
# the gate's clock pin or the leaf buffer's input. A delay cell adds about 25 ps
# at SS and 14 ps at FF.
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
    set count [expr {int(floor(-($slow_offset + $fast_offset) / ($pad_slow + $pad_fast) + 0.5))}]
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
    [expr {[late_arrival $pin] + $slow_inside}] [expr {[early_arrival $pin] + $fast_inside}]]
}
set port_slow {}
set port_fast {}
foreach name [dict keys $port_registers] {
  if {![dict exists $core_pins $name]} continue
  set pin [lindex [dict get $core_pins $name] 0]
  lappend port_slow [expr {[late_arrival $pin] - [mean $slow]}]
  lappend port_fast [expr {[early_arrival $pin] - [mean $fast]}]
}
puts [format "post_cts: core_clk port registers %.1f to %.1f ps from the mean (slow), %.1f to %.1f ps (fast)" \
  [tcl::mathfunc::min {*}$port_slow] [tcl::mathfunc::max {*}$port_slow] \
  [tcl::mathfunc::min {*}$port_fast] [tcl::mathfunc::max {*}$port_fast]]

# Reorder the scan chains along the tree
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Reread the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Put lockup latches on shift paths between leaves that miss hold
# The latch is open while its clock is low and is clocked from the launching
# leaf, so it holds the launching flop's value until the falling edge and gives
# the path half a period of hold. It takes 0.219 um2, as much as two delay
# cells of about 15 ps each at FF, so it pays only where a path would need three.
# Hold repair lifts a path to 10 ps, and the routed top read hold up to 30 ps
# worse than its tree stage, so a path under 10 ps here would need 30 ps or
# more once routed. Synchronizer first stages get none, at either end.
set lockup_margin 10.0
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set chains {}
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} continue
  dict lappend chains [$chain getValue] [list [[odb::dbIntProperty_find $inst scan_position] getValue] $inst]
}
set lockups 0
set lockup_skipped 0
set shift_slacks {}
dict for {chain members} $chains {
  set members [lsort -integer -index 0 $members]
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    set launch [lindex $previous 1]
    set capture [lindex $next 1]
    set leaf [[$launch findITerm CLK] getNet]
    if {$leaf eq [[$capture findITerm CLK] getNet]} continue
    set scan_input [sta::find_pin [$capture getName]/SI]
    if {$scan_input eq "NULL" || $scan_input eq ""} {
      error "post_cts: no timing pin for [$capture getName]/SI"
    }
    set slack [get_property $scan_input slack_min]
    lappend shift_slacks $slack
    if {$slack >= $lockup_margin} continue
    if {[string match *stage1* [$launch getName]] || [string match *stage1* [$capture getName]]} {
      incr lockup_skipped
      continue
    }
    set latch [odb::dbInst_create $block $latch_master lockup_${chain}_[lindex $next 0]]
    set scan_pin [$capture findITerm SI]
    set scan_net [$scan_pin getNet]
    $scan_pin disconnect
    [$latch findITerm D] connect $scan_net
    set latched [odb::dbNet_create $block lockup_net_${chain}_[lindex $next 0]]
    [$latch findITerm Q] connect $latched
    $scan_pin connect $latched
    [$latch findITerm CLK] connect $leaf
    $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
    $latch setPlacementStatus PLACED
    incr lockups
  }
}
set histogram {}
foreach limit {-20 -10 0 10 20 30} {
  lappend histogram "under $limit ps: [llength [lsearch -all -real -exact -not [lmap slack $shift_slacks {expr {$slack < $limit}}] 0]]"
}
puts "post_cts: [llength $shift_slacks] shift paths between leaves, [join $histogram {, }]"
puts "post_cts: $lockups lockup latches, $lockup_skipped shift paths at synchronizer first stages left without"
if {$lockups} {
  legalize
}

# Free the delay cells for hold repair
# The platform bars every cell with xp in its name, the HB delay cells among them.
unset_dont_use [get_lib_cells */HB*]

# Repair slew on the new nets, then setup and hold at both corners
# Setup is repaired to 40 ps here, because release 1.0's routed top read setup
# 33 ps worse than its tree stage. Hold keeps the flow's 10 ps: 9,160 endpoints
# read between 10 and 31 ps at FF on this tree, and lifting them all would take
# several times the top's budget of 2,000 delay cells.
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 40
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
