# Clock tree completion

source [file join [file dirname [info script]] net_tools.tcl]
set block [ord::get_db_block]

# Find the nets of a tree that drive registers, below its buffers
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf of its own tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign [[driver_of $leaf] getAvgXY] found x y
    if {!$found} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Buffer each macro clock pin off its leaf
# A bank clock pin loads a leaf like a dozen flops, which slowed the edges of the
# registers beside it past the clock slew limit of the typical corner.
# The buffer insertion needs a current parasitics estimate.
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set suffix [regsub -all {[^A-Za-z0-9]+} "${inst_name}_${pin_name}" _]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list "$inst_name/$pin_name"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$suffix -net_name clknet_macro_$suffix
}

# Reorder the scan chains along the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

# Reread the constraints against the built tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every cell with xp in its name, the HB delay cells among them.
# One delay cell fixes a hold miss that takes several buffers, such as the 50 ps
# hold time of the SRAM inputs.
unset_dont_use [get_lib_cells */HB*]

# Repair slew and load on the rewired scan nets, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
