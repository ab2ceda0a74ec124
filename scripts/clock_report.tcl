# Clock tree report

# Usage: CLOCK_CORNER=SS|FF|TT CLOCK_REPORT_DIR=folder [CLOCK_ODB=database] openroad -no_init -threads 4 -exit scripts/clock_report.tcl
# Usage at the tree stage: CLOCK_STAGE=tree CLOCK_DESIGN=almond_wcd|wcd_slice CLOCK_CORNER=SS|FF|TT
#   CLOCK_REPORT_DIR=folder [CLOCK_MODE=func|shift] [CLOCK_ODB=database] [CLOCK_SLICE_VIEWS=folder]
#   openroad -no_init -threads 2 -exit scripts/clock_report.tcl
# One corner a session: with several loaded, the latencies of the corners mix.
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CLOCK_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out_dir [file normalize $::env(CLOCK_REPORT_DIR)]
file mkdir $out_dir
set build [file join $root build]
# CLOCK_ODB names another database (the routed top before its ECO is
# build/top/results/asap7/almond_wcd/base/6_final.odb)
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? [file normalize $::env(CLOCK_ODB)] \
  : "$build/top/results/asap7/almond_wcd/eco/6_final.odb"}]
set spef_file $build/signoff/almond_wcd/parasitics/$corner.spef
set slice_lib $build/slice/results/asap7/wcd_slice/eco/wcd_slice_$role.lib
set power_table $build/signoff/almond_wcd/power/instances.tsv
set hold_limit_ps 320.0
set long_wire_um 150.0

# CLOCK_STAGE=tree reads either level's clock tree database instead, before
# routing, on wires estimated from placement
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "routed"}]
if {$stage ni {routed tree}} {
  error "clock_report: CLOCK_STAGE is $stage, not routed or tree"
}
if {$stage eq "tree"} {
  set design [expr {[info exists ::env(CLOCK_DESIGN)] ? $::env(CLOCK_DESIGN) : "almond_wcd"}]
  if {$design ni {almond_wcd wcd_slice}} {
    error "clock_report: CLOCK_DESIGN is $design, not almond_wcd or wcd_slice"
  }
  set level [dict get {almond_wcd top wcd_slice slice} $design]
  set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
  if {![info exists ::env(CLOCK_ODB)]} {
    set odb_file $build/$level/results/asap7/$design/base/4_cts.odb
  }
  set slice_views [expr {[info exists ::env(CLOCK_SLICE_VIEWS)] ? [file normalize $::env(CLOCK_SLICE_VIEWS)] \
    : "$build/slice/results/asap7/wcd_slice/eco"}]
  set platform_folder /opt/orfs/flow/platforms/asap7
  set sdc_file $root/constraints/$design.sdc
  set needed [list $odb_file $sdc_file $platform_folder/setRC.tcl]
  if {$level eq "top"} {
    lappend needed $slice_views/wcd_slice_$role.lib
  }
  foreach file $needed {
    if {![file exists $file]} {
      error "clock_report: $file is missing"
    }
  }

  # Load the libraries and the clock tree database
  puts "clock_report: $corner reading $odb_file"
  source [file join $root scripts asap7_libraries.tcl]
  suppress_message STA 1212
  read_asap7_libraries $platform_folder/lib/NLDM $corner {LVT SLVT}
  if {$level eq "top"} {
    read_liberty $slice_views/wcd_slice_$role.lib
  }
  read_db $odb_file
  if {[[ord::get_db_block] getName] ne $design} {
    error "clock_report: $odb_file holds [[ord::get_db_block] getName], not $design"
  }

  # Set the wire estimate of the flow's clock tree stage
  source $platform_folder/setRC.tcl
  set_wire_rc -clock -layer M5

  # Read the constraints twice, as the flow does around its tree
  # The first reading defines the clocks, so that the estimate gives the clock
  # nets their own wire. The second counts the port budgets from the mean
  # register arrival on those wires.
  set ::env(SIGNOFF_MODE) $mode
  set here [pwd]
  cd $root
  foreach built {0 1} {
    set ::clock_tree_built $built
    source $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  cd $here
}

# Load the libraries, the routed top and sign-off's parasitics
if {[[ord::get_db] getChip] eq "NULL"} {
  set library_folder /opt/orfs/flow/platforms/asap7/lib/NLDM
  source [file join $root scripts asap7_libraries.tcl]
  suppress_message STA 1212
  read_asap7_libraries $library_folder $corner {LVT SLVT}
  read_liberty $slice_lib
  read_db $odb_file
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /

  # Read the func constraints as sign-off does, with the tree built
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source constraints/almond_wcd.sdc
  cd $here
  set_propagated_clock [all_clocks]
}
puts "clock_report: $corner loaded"
set block [ord::get_db_block]
set report [open $out_dir/clock_report_$corner.txt w]

proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Sum the routed length of a net's wire segments, vias left out
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [um $total]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [um $x] [um $y]]
}

# Name the origin of a cell from its name and master
proc origin_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  switch -glob -- [$master getType] {
    CORE_SPACER - CORE_WELLTAP - ENDCAP* { return fill }
    BLOCK { return slice }
  }
  switch -glob -- $name {
    clkbuf_slice_trunk* - clkbuf_u_slice_* { return "post_cts slice trunk" }
    clkpad_* { return "post_cts slice pad" }
    clkdelay_core* { return "post_cts register tree delay" }
    clkskew* { return "post_cts group balance" }
    clkbuf_macro_* { return "cts_post macro buffer" }
    clkbuf_* { return "tree builder buffer" }
    delaybuf_* { return "tree builder latency balance" }
    clkload* { return "tree builder dummy load" }
    hold* { return hold }
  }
  if {[regexp {^(wire|max_length|max_cap|load_slew|place|rebuffer|split|clone|input|output|scan_in_buffer_)\d*} $name -> prefix]} {
    if {[info exists ::clock_cells($name)]} {
      return "tree builder clock net repair"
    }
    return "repair $prefix"
  }
  if {[string match ICG* $cell]} {
    return "logic clock gate"
  }
  if {[$master isSequential]} {
    return "logic register"
  }
  return "logic combinational"
}

# Walk the clock network from the ports through buffers, inverters and gates
proc clock_network {} {
  set block [ord::get_db_block]
  array unset ::clock_nets
  array unset ::clock_cells
  set pending {}
  foreach port {core_clk mgmt_clk} {
    if {[$block findBTerm $port] eq "NULL"} continue
    set net [[$block findBTerm $port] getNet]
    set ::net_root([$net getName]) $port
    lappend pending $net
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set ::clock_nets([$net getName]) $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set ::clock_cells([$inst getName]) 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set ::net_root([[$out getNet] getName]) $::net_root([$net getName])
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# Name the clock group of a clock net: the gate behind it, or free
proc group_of_net {net} {
  set name [$net getName]
  if {[info exists ::net_group($name)]} {
    return $::net_group($name)
  }
  set group free
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set group [group_of_net [$input getNet]]
      }
    }
  }
  set ::net_group($name) $group
  return $group
}

# Name the clock group of a path's start or end instance
proc group_of_inst {inst} {
  if {$inst eq "NULL"} {
    return port
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return slice
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getNet] eq "NULL"} { return free }
      return [group_of_net [$iterm getNet]]
    }
  }
  return none
}

proc group_kind {group} {
  if {$group in {port slice free none}} {
    return $group
  }
  return gated
}

# Measure every top register's clock arrival, the mean of early and late
proc arrival_of {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted { set sum [expr {$sum + [lindex $entry 0]}] }
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list [llength $sorted] [lindex $first 0] [expr {$sum / [llength $sorted]}] [lindex $last 0] \
    [expr {[lindex $last 0] - [lindex $first 0]}] "[lindex $first 1] at [lindex $first 2]" "[lindex $last 1] at [lindex $last 2]"]
}

# Walk the combinational logic from a net to the registers, slices and ports
# that end it: forward through each cell's inputs to its outputs, or backward
# from its outputs to its inputs, over at most 400 nets. Returns what ended
# the walk in the order met: {port NAME} for a port on a net, {pin ITERM} for
# a register or slice pin (an input going forward, an output going backward).
proc walk_to_registers {net direction} {
  set forward [expr {$direction eq "forward"}]
  set stops {}
  set pending [list $net]
  set seen {}
  set visited 0
  while {[llength $pending] && $visited < 400} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    incr visited
    foreach bterm [$net getBTerms] { lappend stops [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend stops [list pin $iterm]
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend pending [$next getNet] }
      }
    }
  }
  return $stops
}

# Classify the hold cells by the path each serves
proc forward_ends {iterm} {
  set ends {}
  foreach stop [walk_to_registers [$iterm getNet] forward] {
    lassign $stop kind what
    if {$kind eq "port"} {
      dict set ends "port $what" 1
    } else {
      dict set ends "[[$what getInst] getName]/[[$what getMTerm] getName]" 1
    }
  }
  return [dict keys $ends]
}

# Find the startpoint with the earliest early arrival behind a pin
proc earliest_start {iterm} {
  set best ""
  set best_arrival 1e30
  foreach stop [walk_to_registers [$iterm getNet] backward] {
    lassign $stop kind source
    if {$kind ne "pin"} continue
    set pin [sta_pin $source]
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {$arrival < $best_arrival} {
      set best [[$source getInst] getName]
      set best_arrival $arrival
    }
  }
  return $best
}

# Report the tree stage
# Figure lines read "clock_report: CORNER FIGURE: VALUES". Clock power is left
# to the routed sign-off.
if {$stage eq "tree"} {
  source $root/flow/almond_wcd/clock_tools.tcl

  proc tell {figure text} {
    say "clock_report: $::corner $figure: $text"
  }

  proc checked_arrival {pin} {
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock_report: [get_full_name $pin] has no $side clock arrival ($arrival)"
      }
    }
    return [arrival_of $pin]
  }

  # Find the clock pins of a register, macro or slice from its Liberty view
  proc clock_iterms {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::clock_terms($name)]} {
      set ::clock_terms($name) {}
      foreach mterm [$master getMTerms] {
        set lib_pins [get_lib_pins -quiet "*/$name/[$mterm getName]"]
        if {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_clock]} {
          lappend ::clock_terms($name) [$mterm getName]
        }
      }
    }
    return [lmap term $::clock_terms($name) { $inst findITerm $term }]
  }

  # Name the leaf net and group of an instance's clock pin
  # A gated register's group is its gate, a free register's its leaf net. The
  # register file's write and read clocks hang on one leaf, so a macro is
  # taken at its first clock pin.
  proc leaf_group {inst} {
    set iterm [lindex [clock_iterms $inst] 0]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
    set group [group_of_net $net]
    if {$group eq "free"} {
      set group [$net getName]
    }
    return [list [$net getName] $group]
  }

  # Name the origin of a clock or hold cell, also below a hierarchy
  # The slice's units stay modules, and the tree builder, insert_buffer and the
  # hold repair put a cell's hierarchy in front of the names they give
  # (u_log/hold2041), so the name is matched below its last divider. Other
  # cells are named as origin_of names them.
  proc tree_origin {inst} {
    regsub {^.*/} [$inst getName] {} name
    switch -glob -- $name {
      clktrunk* { return "post_cts trunk" }
      clkfeed_* { return "post_cts slice feed" }
      clktap* { return "post_cts tap" }
      clkport* { return "post_cts port group delay" }
      clkpad_* { return "post_cts slice pad" }
      clkbuf_macro_* { return "cts_post macro buffer" }
      clkbuf_* { return "tree builder buffer" }
      delaybuf_* { return "tree builder latency balance" }
      clkload* { return "tree builder dummy load" }
      hold* { return hold }
    }
    if {[info exists ::clock_cells([$inst getName])] && [string match wire* $name]} {
      return "tree builder clock net repair"
    }
    return [origin_of $inst]
  }

  set parasitics "estimated from placement, clock wires on M5"
  tell stage "tree, design $design, mode $mode, database $odb_file, parasitics $parasitics"

  # Measure every register's clock arrival
  # Clock gates are no sinks, and macros and slices are classed apart.
  set port_registers [port_registers {core_clk mgmt_clk scan_en core_rst_n mgmt_rst_n rst_n}]
  set sinks [open $out_dir/clock_sinks_$corner.tsv w]
  puts $sinks "pin\tclock\tclass\tgroup\tleaf\tarrival_ps"
  set latencies {}
  set classes {}
  set offsets {}
  foreach clock [lmap object [all_clocks] { get_name $object }] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      set arrival [checked_arrival $pin]
      set entry [list $arrival [get_full_name $pin] [place_of $inst]]
      dict lappend latencies $clock $entry
      set group [group_of_net [$db_pin getNet]]
      set class "$clock registers"
      if {$clock eq "core_clk"} {
        if {[dict exists $port_registers [$inst getName]]} {
          set class "port registers"
          set port [regsub {\[\d+\]$} [lindex [dict get $port_registers [$inst getName]] end] ""]
          dict lappend offsets [lindex [split $port _] 0] [list $arrival [get_full_name $pin]]
        } elseif {$group eq "free"} {
          set class "free registers"
        } else {
          set class "gated registers"
        }
        dict lappend classes $class $entry
      }
      puts $sinks [join [list [get_full_name $pin] $clock $class $group [[$db_pin getNet] getName] [format %.1f $arrival]] \t]
    }
  }
  if {![dict exists $latencies core_clk]} {
    error "clock_report: no register on core_clk"
  }
  dict for {clock entries} $latencies {
    lassign [summary $entries] count low mean high
    tell "latency $clock registers" [format "count %d, min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]
  }
  lassign [summary [dict get $latencies core_clk]] count low register_mean high
  tell "latency core_clk sign-off mean" [format "%.1f ps" [mean_clock_arrival core_clk]]

  # Measure the macro and slice clock pins
  # A slice's registers are taken at its pin plus the mean of the clock tree
  # path arcs in its view.
  if {$level eq "top"} {
    set inside [tcl::mathop::+ {*}[block_clock_latency $slice_views/wcd_slice_$role.lib core_clk]]
    set inside [expr {$inside / 2.0}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set iterms [clock_iterms $inst]
    if {![llength $iterms]} {
      error "clock_report: [$inst getName] ([$master getName]) has no clock pin"
    }
    foreach iterm $iterms {
      if {[$iterm getNet] eq "NULL"} {
        error "clock_report: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      set pin [sta_pin $iterm]
      set arrival [checked_arrival $pin]
      set class "macro clock pins"
      if {[$master getName] eq "wcd_slice"} {
        set class "slice pins"
        dict lappend classes "slice registers" [list [expr {$arrival + $inside}] [$inst getName] [place_of $inst]]
        tell "slice [$inst getName]" [format "pin %.1f, inside %.1f, registers %.1f ps, %+.1f ps from the register mean" \
          $arrival $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $register_mean}]]
      }
      dict lappend classes $class [list $arrival [get_full_name $pin] [place_of $inst]]
      puts $sinks [join [list [get_full_name $pin] core_clk $class [group_of_net [$iterm getNet]] [[$iterm getNet] getName] \
        [format %.1f $arrival]] \t]
    }
  }
  close $sinks
  set expected [expr {$level eq "top" ? "slice pins" : "macro clock pins"}]
  if {![dict exists $classes $expected]} {
    error "clock_report: no $expected in $design"
  }
  if {$level eq "top" && [llength [dict get $classes "slice pins"]] != 8} {
    error "clock_report: [llength [dict get $classes {slice pins}]] slices found, 8 expected"
  }

  # Report the skew of each sink class
  # Port registers are a class of their own, left out of the gated and free ones.
  foreach class {"port registers" "gated registers" "free registers" "macro clock pins" "slice pins" "slice registers"} {
    if {![dict exists $classes $class]} continue
    lassign [summary [dict get $classes $class]] count low mean high spread first last
    tell "skew $class" [format "count %d, min %.1f, mean %.1f, max %.1f, skew %.1f ps, mean %+.1f ps from the register mean" \
      $count $low $mean $high $spread [expr {$mean - $register_mean}]]
  }

  # Hold each port register to 5% of the period from the register mean
  set limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
  if {![dict exists $classes "port registers"]} {
    error "clock_report: no port register on core_clk"
  }
  set interfaces [lsort [dict keys $offsets]]
  dict set offsets all [dict get $classes "port registers"]
  foreach interface [concat all $interfaces] {
    set entries [dict get $offsets $interface]
    set sorted {}
    set over 0
    foreach entry [lsort -real -index 0 $entries] {
      set offset [expr {[lindex $entry 0] - $register_mean}]
      lappend sorted [list $offset [lindex $entry 1]]
      if {abs($offset) > $limit} { incr over }
    }
    set figure [expr {$interface eq "all" ? "port skew" : "port skew $interface"}]
    tell $figure [format "count %d, min %+.1f, max %+.1f ps from the register mean %.1f ps, %d over %.1f ps" \
      [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] $register_mean $over $limit]
    if {$interface eq "all"} {
      tell "port skew earliest" [format "%+.1f ps at %s" {*}[lindex $sorted 0]]
      tell "port skew latest" [format "%+.1f ps at %s" {*}[lindex $sorted end]]
    }
  }

  # Count the clock cells by origin
  clock_network
  set cell_table [open $out_dir/clock_cells_$corner.tsv w]
  puts $cell_table "cell\tmaster\torigin"
  set clock_classes {}
  set gates 0
  foreach name [lsort [array names ::clock_cells]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set origin [tree_origin $inst]
    dict lappend clock_classes $origin $area
    puts $cell_table [join [list $name [$master getName] $origin] \t]
  }
  close $cell_table
  set all {}
  dict for {class areas} $clock_classes {
    lappend all {*}$areas
  }
  tell "clock cells" [format "count %d, area %.1f um2" [llength $all] [tcl::mathop::+ 0.0 {*}$all]]
  foreach class [lsort [dict keys $clock_classes]] {
    set areas [dict get $clock_classes $class]
    tell "clock cells $class" [format "count %d, area %.1f um2" [llength $areas] [tcl::mathop::+ 0.0 {*}$areas]]
  }
  tell "clock gates" "count $gates"
  set lockups [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] lockup_*]]
  tell "lockup latches" "count $lockups"

  # Class the hold cells by the pin they feed and the groups they join
  # The endpoint is the one with the least hold slack after the cell, and the
  # launch is the startpoint with the earliest arrival before it.
  puts "clock_report: $corner classing hold cells"
  set hold_table [open $out_dir/hold_cells_$corner.tsv w]
  puts $hold_table "cell\tmaster\tendpoint\tinput\tstartpoint\trelation\tlaunch_leaf\tcapture_leaf\tslack_ps"
  set hold_counts {}
  set hold_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[tree_origin $inst] ne "hold"} continue
    incr count
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set end_name ""
    set end_slack 1e30
    foreach name [forward_ends [$inst findITerm Y]] {
      if {[string match "port *" $name]} continue
      set slack [get_property [sta::find_pin $name] slack_min]
      if {$slack < $end_slack} {
        set end_name $name
        set end_slack $slack
      }
    }
    set start_name [earliest_start [$inst findITerm A]]
    set launch {}
    set capture {}
    if {$end_name eq ""} {
      set input "output port"
      set relation port
    } else {
      set end_iterm [sta::sta_to_db_pin [sta::find_pin $end_name]]
      set input [expr {[[$end_iterm getMTerm] getName] eq "SI" ? "scan input" : "functional input"}]
      set capture [leaf_group [$end_iterm getInst]]
      set launch [expr {$start_name eq "" ? {} : [leaf_group [$block findInst $start_name]]}]
      if {![llength $launch] || ![llength $capture]} {
        set relation port
      } elseif {[lindex $launch 0] eq [lindex $capture 0]} {
        set relation "same leaf"
      } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
        set relation "same gate, other leaf"
      } else {
        set relation "other group"
      }
    }
    dict incr hold_counts $input
    dict incr hold_counts $relation
    dict incr hold_counts "$input, $relation"
    puts $hold_table [join [list [$inst getName] [$master getName] $end_name $input $start_name $relation \
      [lindex $launch 0] [lindex $capture 0] [expr {$end_name eq "" ? "" : [format %.1f $end_slack]}]] \t]
  }
  close $hold_table
  tell "hold cells" [format "count %d, area %.1f um2" $count $hold_area]
  foreach key {"scan input" "functional input" "output port" "same leaf" "same gate, other leaf" "other group" port} {
    tell "hold cells $key" [expr {[dict exists $hold_counts $key] ? [dict get $hold_counts $key] : 0}]
  }
  foreach input {"scan input" "functional input"} {
    foreach relation {"same leaf" "same gate, other leaf" "other group" port} {
      set key "$input, $relation"
      tell "hold cells $key" [expr {[dict exists $hold_counts $key] ? [dict get $hold_counts $key] : 0}]
    }
  }

  # Report the worst slack of each check
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      error "clock_report: no $check path"
    }
    set end [lindex $ends 0]
    dict set worst_slack $check [ps [$end slack]]
    tell "worst $check slack" [format "%.1f ps at %s from %s" [ps [$end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    tell "$check violations" [format "%d endpoints, total %.1f ps" [sta::endpoint_violation_count $side] \
      [ps [sta::total_negative_slack_cmd $side]]]
  }

  # Judge the top's tree stage against the routed targets
  # The planned tree of release 1.0 lost 33 ps of setup and 29 ps of hold and
  # its peer port registers moved 25 ps later from its tree stage to routing, and
  # hold cells grow by about a tenth, so the tree stage must clear the targets
  # (setup +8.8 ps at SS, hold +1.1 ps at FF, 58.8 ps port skew, 2,000 hold cells)
  # by those offsets before the top is routed.
  if {$design eq "almond_wcd"} {
    set goes {}
    if {$corner eq "SS"} {
      lappend goes [list setup [dict get $worst_slack setup] ">=" 38.8]
    }
    if {$corner eq "FF"} {
      lappend goes [list hold [dict get $worst_slack hold] ">=" 31.1]
      if {![dict exists $offsets peer]} {
        error "clock_report: no peer port register, so its lateness cannot be judged"
      }
      set latest [tcl::mathfunc::max {*}[lmap entry [dict get $offsets peer] {expr {[lindex $entry 0] - $register_mean}}]]
      lappend goes [list "peer port lateness" $latest "<=" 33.8]
    }
    lappend goes [list "hold cells" $count "<=" 1818]
    foreach go $goes {
      lassign $go figure value relation bound
      set ok [expr "$value $relation $bound"]
      tell "go $figure" [format "%s (%.1f, %s %.1f)" [expr {$ok ? "GO" : "NO-GO"}] $value $relation $bound]
    }
  }

  close $report
  puts "clock_report: written to $out_dir"
  exit
}

clock_network
say "clock nets [array size ::clock_nets], clock cells [array size ::clock_cells]"

# Count the cells by origin
set census {}
foreach inst [$block getInsts] {
  set origin [origin_of $inst]
  set ::cell_origin([$inst getName]) $origin
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![dict exists $census $origin]} {
    dict set census $origin {count 0 area 0.0}
  }
  dict set census $origin count [expr {[dict get $census $origin count] + 1}]
  dict set census $origin area [expr {[dict get $census $origin area] + $area}]
}
say ""
say "== Cells by origin"
say [format "%-34s %8s %12s" origin count area_um2]
foreach origin [lsort [dict keys $census]] {
  say [format "%-34s %8d %12.1f" $origin [dict get $census $origin count] [dict get $census $origin area]]
}

# Number the clock cells of each origin: the resizer counts its names up across the flow
say ""
say "== Name number ranges"
set ranges {}
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z_]+?)_?(\d+)$} [$inst getName] -> prefix number]} continue
  set number [scan $number %d]
  set key "$prefix $::cell_origin([$inst getName])"
  if {![dict exists $ranges $key]} {
    dict set ranges $key [list $number $number]
  }
  lassign [dict get $ranges $key] low high
  dict set ranges $key [list [expr {min($low, $number)}] [expr {max($high, $number)}]]
}
foreach key [lsort [dict keys $ranges]] {
  say [format "%-50s %s" $key [dict get $ranges $key]]
}

# Collect the registers that reach a port through combinational logic alone
# Each register is classed by the last port found to reach it.
source $root/flow/common/port_registers.tcl
set port_registers [dict map {name ports} [port_registers {core_clk mgmt_clk scan_en core_rst_n mgmt_rst_n}] {
  regsub {\[\d+\]$} [lindex $ports end] ""
}]

proc interface_of {port} {
  foreach {pattern name} {host_* host peer_* peer reg_* register scan_* scan} {
    if {[string match $pattern $port]} { return $name }
  }
  return other
}

set sinks [open $out_dir/clock_sinks_$corner.tsv w]
puts $sinks "pin\tclock\tclass\tgroup\tarrival_ps\tx_um\ty_um"
set classes {}
set gates {}
foreach clock {core_clk mgmt_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [arrival_of $pin]
    set group [group_of_net [$db_pin getNet]]
    if {$clock eq "mgmt_clk"} {
      set class "mgmt_clk registers"
    } elseif {[dict exists $port_registers [$inst getName]]} {
      set class "port registers, [interface_of [dict get $port_registers [$inst getName]]]"
    } elseif {$group eq "free"} {
      set class "free registers"
    } else {
      set class "gated registers"
    }
    lassign [$db_pin getAvgXY] found x y
    set place [format "%.1f %.1f" [um $x] [um $y]]
    dict lappend classes $class [list $arrival [get_full_name $pin] $place]
    if {$clock eq "core_clk" && $group ne "free"} {
      dict lappend gates $group $arrival
    }
    if {$clock eq "core_clk"} {
      dict lappend classes "all core_clk registers" [list $arrival [get_full_name $pin] $place]
    }
    puts $sinks [join [list [get_full_name $pin] $clock $class $group [format %.1f $arrival] {*}$place] \t]
  }
}

# Add each slice's own latency from its view to its pin's arrival
set text [read [open $slice_lib]]
regexp {timing_type\s*:\s*min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> slice_min
regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> slice_max
unset text
say ""
say "== Slices ($corner): pin arrival and inside latency $slice_min to $slice_max ps"
say [format "%-10s %10s %10s %10s %14s" slice pin_ps min_ps max_ps at_um]
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_slice_$index/core_clk]
  set arrival [arrival_of $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set place [format "%.1f %.1f" [um $x] [um $y]]
  say [format "%-10s %10.1f %10.1f %10.1f %14s" u_slice_$index $arrival [expr {$arrival + $slice_min}] \
    [expr {$arrival + $slice_max}] $place]
  dict lappend classes "slice pins" [list $arrival u_slice_$index/core_clk $place]
  dict lappend classes "slice registers, earliest" [list [expr {$arrival + $slice_min}] u_slice_$index $place]
  dict lappend classes "slice registers, latest" [list [expr {$arrival + $slice_max}] u_slice_$index $place]
  puts $sinks [join [list u_slice_$index/core_clk core_clk slice slice [format %.1f $arrival] {*}$place] \t]
}
close $sinks

say ""
say "== Clock arrival by sink class ($corner, mean of early and late, ps)"
say [format "%-34s %6s %8s %8s %8s %8s" class count min mean max spread]
foreach class [lsort [dict keys $classes]] {
  lassign [summary [dict get $classes $class]] count low mean high spread first last
  say [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $class $count $low $mean $high $spread]
  say "    earliest $first"
  say "    latest   $last"
}

# Tabulate each gate's registers
set gate_table [open $out_dir/clock_gates_$corner.tsv w]
puts $gate_table "gate\tregisters\tmin_ps\tmean_ps\tmax_ps\tx_um\ty_um"
set means {}
dict for {gate arrivals} $gates {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  lappend means [list $mean $gate]
  puts $gate_table [join [list $gate [llength $sorted] [format %.1f [lindex $sorted 0]] [format %.1f $mean] \
    [format %.1f [lindex $sorted end]] {*}[place_of [$block findInst $gate]]] \t]
}
close $gate_table
set means [lsort -real -index 0 $means]
say ""
say "== Gated groups ($corner): [llength $means] gates, group means [format %.1f [lindex $means 0 0]] to [format %.1f [lindex $means end 0]] ps"
foreach entry [concat [lrange $means 0 4] [lrange $means end-4 end]] {
  lassign $entry mean gate
  say [format "  %-60s %8.1f at %s" $gate $mean [place_of [$block findInst $gate]]]
}

# List the clock nets with a long unbuffered wire
say ""
say "== Clock nets with a wire over $long_wire_um um ($corner slew at the far sink)"
say [format "%-50s %8s %9s %10s %s" net wire_um far_um slew_ps driver]
foreach name [lsort [array names ::clock_nets]] {
  set net $::clock_nets($name)
  set length [wire_length $net]
  set driver ""
  set far 0.0
  set worst_slew 0.0
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend inputs $iterm }
  }
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [list 1 [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]] found driver_x driver_y
    set driver_name [$bterm getName]
  } else {
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }
  foreach iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
    set pin [sta_pin $iterm]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  if {$length > $long_wire_um || $far > $long_wire_um} {
    say [format "%-50s %8.1f %9.1f %10.1f %s" $name $length $far $worst_slew $driver_name]
  }
}

# List the clock pins over the slew limit
say ""
say "== Clock pins over $hold_limit_ps ps of slew ($corner)"
set worst {}
foreach name [array names ::clock_nets] {
  foreach iterm [$::clock_nets($name) getITerms] {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    lappend worst [list $slew [get_full_name $pin]]
    if {$slew > $hold_limit_ps} {
      say [format "  %-50s %8.1f ps at %s" [get_full_name $pin] $slew [place_of [$iterm getInst]]]
    }
  }
}
set worst [lsort -real -decreasing -index 0 $worst]
say "  worst five of [llength $worst] clock pins:"
foreach entry [lrange $worst 0 4] {
  say [format "    %-50s %8.1f ps" [lindex $entry 1] [lindex $entry 0]]
}

# Trace the worst hold path's two clock paths
proc clock_path {pin_name side} {
  # Step back from the pin to the port, one driver at a time
  set steps {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    lassign [$iterm getAvgXY] found x y
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      set from_x [[$bterm getBBox] xCenter]
      set from_y [[$bterm getBBox] yCenter]
      set from_name [$bterm getName]
    } else {
      lassign [$driver getAvgXY] found from_x from_y
      set from_name [[$driver getInst] getName]
    }
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_${side}_rise]
    set slew [get_property $pin slew_max]
    set steps [linsert $steps 0 [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
      [format %.1f $arrival] [format %.1f $slew] [format "%.1f %.1f" [um $x] [um $y]] \
      [format %.1f [um [expr {abs($x - $from_x) + abs($y - $from_y)}]]] \
      [format %.1f [wire_length $net]] \
      $::cell_origin([[$iterm getInst] getName])]]
    if {$driver eq ""} break
    set iterm [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $steps
}

set hold_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {[llength $hold_ends]} {
  set end [lindex $hold_ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set start_inst [regsub {/[^/]+$} $start_pin {}]
  set end_inst [regsub {/[^/]+$} [get_full_name [get_property $end endpoint]] {}]
  say ""
  say "== Worst hold path at $corner: slack [format %.1f [ps [$end slack]]] ps"
  foreach {label inst side} [list launch $start_inst min capture $end_inst max] {
    if {[get_pins -quiet $inst/CLK] eq ""} {
      say "  $label at $inst, no register clock pin to trace"
      continue
    }
    say "  $label clock path to $inst/CLK ($side arrival at each cell input; wire and distance from the driver)"
    say [format "    %-46s %-22s %8s %7s %14s %8s %8s %s" cell master arrival slew at_um dist_um wire_um origin]
    foreach step [clock_path $inst/CLK $side] {
      say [format "    %-46s %-22s %8s %7s %14s %8s %8s %s" {*}$step]
    }
  }
}

if {$corner eq "FF"} {
  set hold_file [open $out_dir/hold_cells_$corner.tsv w]
  puts $hold_file "cell\tmaster\tarea_um2\tends\tendpoint\tend_pin\tstartpoint\tlaunch_group\tcapture_group\tlaunch_ps\tcapture_ps\tskew_ps\tdata_ps\thold_cells_ps\tslack_ps"
  set table {}
  set pairs {}
  set total_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {$::cell_origin([$inst getName]) ne "hold"} continue
    incr count
    if {$count % 1000 == 0} { puts "clock_report: $count hold cells" }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    set output [$inst findITerm Y]
    set ends [forward_ends $output]
    # Take the endpoint with the least hold slack, and the earliest startpoint behind the cell
    # Path enumeration per cell crashed the timer, so the figures are read from pin arrivals.
    set end_name ""
    set end_slack 1e30
    foreach name $ends {
      if {[string match "port *" $name]} continue
      set slack [get_property [get_pins $name] slack_min]
      if {$slack < $end_slack} {
        set end_name $name
        set end_slack $slack
      }
    }
    if {$end_name eq ""} {
      puts $hold_file [join [list [$inst getName] [$master getName] $area [llength $ends] port] \t]
      continue
    }
    set end_pin [get_pins $end_name]
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    set start_name [earliest_start [$inst findITerm A]]
    set launch_group port
    set launch ""
    if {$start_name ne ""} {
      set start_inst [$block findInst $start_name]
      set launch_group [group_of_inst $start_inst]
      set clock_pin [expr {[[$start_inst getMaster] isBlock] ? "core_clk" : "CLK"}]
      set launch [get_property [get_pins $start_name/$clock_pin] arrival_min_rise]
    }
    set capture_group [group_of_inst $end_inst]
    set clock_pin [expr {[[$end_inst getMaster] isBlock] ? "core_clk" : "CLK"}]
    set capture [get_property [get_pins [$end_inst getName]/$clock_pin] arrival_max_rise]
    set arrival [expr {min([get_property $end_pin arrival_min_rise], [get_property $end_pin arrival_min_fall])}]
    if {$launch eq ""} {
      set launch $arrival
    }
    set data [expr {$arrival - $launch}]
    set hold_delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_min_rise] - [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
    set pin_kind [[[sta::sta_to_db_pin $end_pin] getMTerm] getName]
    if {[[$end_inst getMaster] isBlock]} { set pin_kind "slice input" }
    set start_pin [expr {$start_name eq "" ? "port" : $start_name}]
    set skew [expr {$capture - $launch}]
    puts $hold_file [join [list [$inst getName] [$master getName] $area [llength $ends] $end_name \
      $pin_kind $start_pin $launch_group $capture_group [format %.1f $launch] [format %.1f $capture] \
      [format %.1f $skew] [format %.1f $data] [format %.1f $hold_delay] [format %.1f $end_slack]] \t]
    set pair "[group_kind $launch_group] to [group_kind $capture_group]"
    if {$launch_group eq $capture_group && [group_kind $launch_group] eq "gated"} {
      set pair "gated, same gate"
    } elseif {[group_kind $launch_group] eq "gated" && [group_kind $capture_group] eq "gated"} {
      set pair "gated to another gate"
    }
    set kind [expr {$pin_kind in {D SI} ? $pin_kind : "other"}]
    set beyond [expr {$skew > $data ? "skew over data" : "skew under data"}]
    dict incr table "pin $kind"
    dict incr table "groups $pair"
    dict incr table "skew $beyond"
    dict incr table "cross $pair, $beyond"
    dict incr pairs "$launch_group -> $capture_group"
  }
  close $hold_file
  say ""
  say "== Hold cells: $count, [format %.1f $total_area] um2 (table in hold_cells_$corner.tsv)"
  foreach key [lsort [dict keys $table]] {
    say [format "  %-60s %6d" $key [dict get $table $key]]
  }
  say "  groups with the most hold cells (launch -> capture):"
  set ranked {}
  dict for {pair number} $pairs { lappend ranked [list $number $pair] }
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 19] {
    say [format "    %6d  %s" {*}$entry]
  }
}

# Group the hold misses by register bus
if {$corner eq "FF"} {
  set misses {}
  set miss_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach end $miss_ends {
    set from [regsub {\[\d+\].*$} [get_full_name [get_property $end startpoint]] {}]
    set to [regsub {\[\d+\].*$} [get_full_name [get_property $end endpoint]] {}]
    dict incr misses "$from -> $to"
  }
  say ""
  say "== Hold misses at $corner: [llength $miss_ends] endpoints"
  dict for {pair number} $misses {
    say [format "  %4d  %s" $number $pair]
  }
}

# Sum sign-off's typical power of the clock cells by origin
if {[file exists $power_table]} {
  set power {}
  set table [open $power_table]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    regsub -all {([][])} $name {\\\1} key
    if {![info exists ::cell_origin($key)]} continue
    set origin $::cell_origin($key)
    if {![info exists ::clock_cells($key)] && ![string match "tree builder*" $origin]} continue
    if {![dict exists $power $origin]} {
      dict set power $origin {0.0 0.0}
    }
    lassign [dict get $power $origin] sum_total sum_switching
    dict set power $origin [list [expr {$sum_total + $total}] [expr {$sum_switching + $switching}]]
  }
  close $table
  say ""
  say "== Clock cell power at TT from sign-off's instance table (mW)"
  set all 0.0
  dict for {origin figures} $power {
    say [format "  %-34s %8.3f total %8.3f switching" $origin [expr {[lindex $figures 0] * 1e3}] [expr {[lindex $figures 1] * 1e3}]]
    set all [expr {$all + [lindex $figures 0]}]
  }
  say [format "  %-34s %8.3f" "clock cells" [expr {$all * 1e3}]]
} else {
  # Without sign-off's power table the report says so rather than leave the
  # section out
  say ""
  say "== Clock cell power: not read, $power_table is missing (run sign-off's power check first)"
}

close $report
puts "clock_report: written to $out_dir"
