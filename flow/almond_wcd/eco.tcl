# Almond-WCD top ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_tools.tcl]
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
# Bar the platform's cells here as the flow's own stages do
# Without it the repairs below may pick any cell of the libraries: an HB1 delay
# cell served as a repeater on a 19 fF net, gave 159 ps and 368 ps of slew, and
# setup fell to -39.7 ps.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read routed parasitics at every corner
read_parasitics $source_dir/6_final.spef $::env(CORNERS)

# Read the functional constraints against the built tree
# Sign-off's func mode holds scan_en low; the flow's own reading leaves it free
# and times a path through it that sign-off never sees.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC)

report_corner_slack "before the edits" $::env(CORNERS)

source [file join [file dirname [info script]] clock_tools.tcl]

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

# Relax the tree's spacing rules on M1 and M2
# In a new session the detailed router reads the clock pins beside the rails as
# breaking the tree's double-spacing rules: one pass over the untouched final
# database gave 1,696 markers, 601 on M1 and 1,095 on M2. No iteration can
# remove them, so the router kept ripping up clock nets across region C. With
# the rules taken off all 662 clock nets (the fourth try), rerouted signal nets
# ran beside the clock wires at the default spacing: two nets of the peer port
# registers' retap chain gained about 2 fF each, and the latest peer port
# register 5.7 ps at SS, which took port skew over its limit. The rules now keep
# double spacing from M3 up, where the clock wires run, and take the layers'
# own spacing on M1 and M2, where the pins and the rails lie.
relax_ndr_spacing {M1 M2}

# Relax the rules above the routing layers
# The route stage does this since the tree's 4 um rule on Pad was found to
# double the router's work; a database routed before then gets it here.
relax_ndr_above_routing

global_route -start_incremental

# Repeat each long clock wire every hop from its driver to its loads
dict for {net_name entry} $long_clock_nets {
  lassign $entry driver loads worst middle
  set points [lrange [path_points [list [point_of $driver] $middle] $hop] 1 end]
  lappend ::changed_nets [$block findNet $net_name]
  drive_through $loads $points $hop_cell clkrepeat
  puts [format "eco: clock net %s at %.1f ps of slew, %d repeaters" $net_name $worst [llength $points]]
}

# Split the clock leaves whose register pins pass the clock slew limit
# Sign-off holds register clock pins to 60 ps at TT. On the first routed top of
# the common trunk the leaf of the outlying sinks clksat_1, 56 registers over up
# to 60 um, read 69.5 ps at TT on 22 of them and 69.0 ps at SS on 46, and no
# other leaf passed 60 ps. Slew is the worst of the three loaded corners.
split_slow_clock_leaves 60.0 ::edited ::changed_nets
if {[llength $::edited]} {
  puts "eco: [estimate_edits $::edited $::changed_nets] clock nets estimated after the clock edits"
}

# Run a repair command and mark the cells that it added or resized as edited
# Their nets have no routed parasitics once changed, so they are estimated from
# placement before the next step judges them.
proc repair_and_mark {label args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  {*}$args
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  lappend ::edited {*}$repaired
  set estimated [estimate_edits $repaired]
  puts "eco: $label added or resized [llength $repaired] cells, $estimated nets estimated"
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

# Edit and route in one round, and in a second only if the first leaves a miss
# Each call of the detailed router works over the whole top (about an hour on 8
# threads), so a round routes all its edits at once. Every other net keeps its
# routed parasitics, and the nets of the edited cells are estimated from
# placement as each step changes them, so that the delay cells see the repairs'
# new wires. Judged with those nets unannotated, the first round of the
# release's ECO left hold at -6.6 ps once extracted, and a second round of an
# hour followed.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
for {set pass 1} {$pass <= $rounds} {incr pass} {
  if {$pass > 1} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew_misses [sta::max_slew_violation_count]
    if {$setup >= 0.0 && $hold >= 0.0 && $slew_misses == 0} break
    puts [format "eco: round %d left a miss (worst setup %.2f ps, worst hold %.2f ps, %d pins over their slew limit), round %d follows" \
      [expr {$pass - 1}] $setup $hold $slew_misses $pass]
    report_check_types -max_slew -violators
    global_route -start_incremental
  }
  # Slew on the routed parasitics
  # The flow's repairs ran on estimated wires, and long nets came out over the
  # slew limit once extracted. The margin keeps the new wires inside it.
  repair_and_mark "repair_design, round $pass" repair_design -slew_margin 20 -cap_margin 10
  repair_and_mark "repair_timing for setup, round $pass" repair_timing -setup -setup_margin 5 \
    -skip_pin_swap -skip_gate_cloning

  report_corner_slack "after the repairs of round $pass" $::env(CORNERS)

  # Free the delay cells for the hold step alone
  # The platform's list bars every cell with xp in its name, the HB delay cells
  # among them.
  unset_dont_use [get_lib_cells */HB*]
  repair_hold ::edited ::changed_nets $hold_select $hold_target $delay_cells \
    -setup_floor $setup_floor -unique_pins 1
  set_dont_use [get_lib_cells */HB*]
  report_corner_slack "after the hold edits of round $pass" $::env(CORNERS)
  if {![llength $::edited] && ![llength $::changed_nets]} {
    puts "eco: round $pass made no edit"
    global_route -end_incremental
    break
  }

  # Reroute the edits and the nets of their neighbours
  # Repeaters on paths over a slice land up to 90 um from the nearest row. The
  # router could not reach a pin of an untouched cell beside a new one (DRT-1231)
  # while that cell's old wires stood, so those nets are redone as well.
  reroute [lsort -unique $::edited] $::changed_nets -max_displacement {100 100} \
    -neighbours {0.5 0.0} -retry 1
  set ::edited {}
  set ::changed_nets {}
  extract_apart 6_eco_$pass $::env(CORNERS)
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
