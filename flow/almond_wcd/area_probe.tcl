# Almond-WCD top: area probes on a stage database
#
# Weighs a change to the top's cell area on one saved stage before a flow run
# carries it. Runs outside the build and CI through `make top-area-probe`, in a
# work folder of its own, and edits only its copy of the database, which it
# does not write back. AREA_PROBE selects the probe:
#   repair   - the placement stage's repair_design on 3_3_place_gp.odb at a
#              slew margin of AREA_PROBE_SLEW_MARGIN percent, after counting
#              the nets over their slew limit by driver and fanout
#   recover  - repair_timing -recover_power 100 on 4_cts.odb with the xp drive
#              strengths freed, at a setup margin of 40 ps
#   collapse - on 4_cts.odb, each clock gate whose subtree holds only the tree
#              builder's buffers and dummy loads and at most 40 registers
#              drives them itself (none with AREA_PROBE_COLLAPSE=0), then
#              hold is repaired to 10 ps
# Cell area counts the classes that scripts/design_figures.tcl counts. The
# probes estimate parasitics from placement with the platform's layer values
# and the clock on M5, so their slacks compare with one another, not with the
# flow's reports.

source $::env(SCRIPTS_DIR)/load.tcl
set probe $::env(AREA_PROBE)
if {$probe ni {repair recover collapse}} {
  error "area_probe: AREA_PROBE must be repair, recover or collapse, not $probe"
}

# The top's list of the xp trial: the platform's list less the xp cells
set trial_dont_use {*x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4*}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [format %.1f [expr {$area / ($dbu * $dbu)}]]
}

proc slacks {} {
  return [format "setup %.2f ps, hold %.2f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc slew_violators {} {
  set file [file join $::env(LOG_DIR) area_probe_slew.rpt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

proc load_tree_stage {} {
  load_design 4_cts.odb 4_cts.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

if {$probe eq "repair"} {
  load_design 3_3_place_gp.odb 2_floorplan.sdc
  estimate_parasitics -placement
  set_dont_use $trial_dont_use
  set margin $::env(AREA_PROBE_SLEW_MARGIN)
  puts "area_probe repair: before, [cell_area] um2"
  # Count the nets over the Liberty limit by the class of their driver
  set block [ord::get_db_block]
  set nets {}
  foreach pin [slew_violators] {
    set found [get_pins -quiet $pin]
    if {$found eq ""} continue
    set net [[sta::sta_to_db_pin $found] getNet]
    dict set nets [$net getName] $net
  }
  set by_driver {}
  set single 0
  set long 0
  foreach net [dict values $nets] {
    set driver port
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [regsub {_ASAP7_75t_.*} [[[$iterm getInst] getMaster] getName] {}]
      } else {
        incr fanout
      }
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 150 * [$block getDbUnitsPerMicron]} { incr long }
    if {$fanout == 1} { incr single }
    if {[regexp {^BUF} $driver]} {
      set class buffer
    } elseif {[string match *xp* $driver]} {
      set class "xp gate"
    } elseif {[regexp {^(SDF|DFF)} $driver]} {
      set class flip-flop
    } else {
      set class other
    }
    dict incr by_driver $class
  }
  puts "area_probe repair: [dict size $nets] nets over their slew limit, $single of fanout 1, $long over 150 um of bounding box"
  dict for {class count} $by_driver { puts "area_probe repair:   $count driven by $class" }
  repair_design -verbose -cap_margin 10 -slew_margin $margin
  puts "area_probe repair: after repair_design at a slew margin of $margin%, [cell_area] um2"
}

if {$probe eq "recover"} {
  load_tree_stage
  set_dont_use $::env(DONT_USE_CELLS)
  puts "area_probe recover: before, [cell_area] um2, [slacks], [llength [slew_violators]] pins over their slew limit"
  unset_dont_use [get_lib_cells */*xp*]
  set_dont_use [get_lib_cells */HB*]
  repair_timing -recover_power 100 -setup_margin 40 -verbose
  puts "area_probe recover: after, [cell_area] um2, [slacks], [llength [slew_violators]] pins over their slew limit"
}

if {$probe eq "collapse"} {
  load_tree_stage
  set_dont_use $trial_dont_use
  puts "area_probe collapse: before, [cell_area] um2, [slacks]"
  set block [ord::get_db_block]
  set gate_small [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  set gate_large [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  set reasons {}
  set collapsed 0
  set removed 0
  foreach inst [expr {$::env(AREA_PROBE_COLLAPSE) ? [$block getInsts] : {}}] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "NULL"} continue
    # Walk the subtree below the gate
    set buffers {}
    set sinks {}
    set reason ""
    set pending [list $out]
    while {[llength $pending] && $reason eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {[string match BUF* $cell] && [string match clkbuf_* [$load getName]]} {
          lappend buffers $load
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        } elseif {[regexp {^(BUF|INV)} $cell] && [string match clkload* [$load getName]]} {
          # A dummy load balances the branches that go with the buffers
          lappend buffers $load
        } elseif {[regexp {^(BUF|INV|ICG)} $cell]} {
          set reason "a [regsub {_ASAP7_75t_.*} $cell {}] named [regsub -all {[0-9]+} [$load getName] N] in the subtree"
          break
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {$reason eq "" && ![llength $buffers]} { set reason "no tree buffer" }
    if {$reason eq "" && [llength $sinks] > 40} { set reason "over 40 registers" }
    if {$reason ne ""} {
      dict incr reasons $reason
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $out
    }
    foreach buffer $buffers {
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set net [$output getNet]
          $output disconnect
          if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        }
      }
      odb::dbInst_destroy $buffer
      incr removed
    }
    $inst swapMaster [expr {[llength $sinks] > 8 ? $gate_large : $gate_small}]
    incr collapsed
  }
  dict for {reason count} $reasons { puts "area_probe collapse: $count gates left, $reason" }
  detailed_placement
  estimate_parasitics -placement
  puts "area_probe collapse: $collapsed gates drive their registers, $removed buffers and dummy loads removed, [cell_area] um2, [slacks]"
  # Repair hold as the tree stage does, to its 10 ps, and count the delay cells
  set before [llength [$block getInsts]]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 10 -setup_margin 0
  puts "area_probe collapse: after hold repair, [expr {[llength [$block getInsts]] - $before}] cells added, [cell_area] um2, [slacks]"
}
