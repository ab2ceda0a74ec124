# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_folder $flow_home/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] asap7_libraries.tcl]
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set build $::env(FLAT_BUILD)
set modes {func shift}
set corners {slow SS fast FF}

# Pick the SPEF of a level and corner, or nothing when no parasitics were asked for
proc spef_file {variable corner} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  return [file join $::env($variable) $corner.spef]
}

# One session for a mode and a corner
if {[info exists ::env(FLAT_JOB)]} {
  lassign $::env(FLAT_JOB) mode role corner

  # Read the libraries of every flavour in the netlists
  set text [read [open $top_netlist]][read [open $slice_netlist]]
  set flavours {}
  foreach {suffix name} {L LVT SL SLVT R RVT} {
    if {[regexp "_ASAP7_75t_${suffix}\\M" $text]} {
      lappend flavours $name
    }
  }
  unset text
  read_asap7_libraries $library_folder $corner $flavours
  puts "flavours: $flavours"

  # Link the top with the slice netlist in every copy
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design almond_wcd
  set slices [get_cells -filter "ref_name == wcd_slice" *]
  puts "slice copies: [llength $slices]"

  # Read parasitics of both levels, the slice's once for each copy
  set top_spef [spef_file FLAT_TOP_SPEF $corner]
  set slice_spef [spef_file FLAT_SLICE_SPEF $corner]
  if {$top_spef ne "" && $slice_spef ne ""} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
    read_spef $top_spef

    # Replace every net across a slice pin with its stitched network.
    # OpenSTA keeps one network for the top net, and neither level's own SPEF joins
    # the driver to the loads across the pin, so these nets would get no wire load.
    read_spef [file join $build boundary_$corner.spef]
    set parasitics extracted
  } else {
    set parasitics none
  }

  # Count drivers left without a whole network.
  # An unannotated driver whose net has no load has no wire either (an unread input
  # port, a clock tree's dummy load), so only one with a load counts.
  if {$parasitics eq "extracted"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
      }
      if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set net [get_nets -quiet $name]
        }
        if {$net ne ""} {
          with_output_to_variable net_report { report_net [get_full_name $net] }
          if {[regexp {Number of loads: *(\d+)} $net_report -> loads] && $loads > 0} {
            lappend unannotated $name
          }
        }
      } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
      }
    }
    foreach line [split $annotation "\n"] {
      if {[string match "Found *" $line]} {
        puts $line
      }
    }
    puts "unannotated drivers with a load: [lrange $unannotated 0 9]"
    puts "partially annotated drivers: [lrange $partial 0 9]"
    puts [format "FLAT_ANNOTATION %s %s %s unannotated %d partial %d" \
      $mode $role $corner [llength $unannotated] [llength $partial]]
  }

  # Keep the top's port budgets on the top's own registers.
  # Flat, the mean clock arrival behind at_mean_arrival would take in every slice
  # register and move the reference of every top port away from the one that the top
  # is signed off with, so the slices' clock pins are dropped from that mean.
  proc top_registers_only {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    catch {rename ::clock_arrival::every_latency ""}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set top [sta::top_instance]
      dict map {clock pins} [every_latency $skip] {
        dict filter $pins script {pin corners} { expr {[[$pin instance] parent] eq $top} }
      }
    }
  }
  trace add execution source leave top_registers_only

  # Read the top constraints in this mode.
  # clock_tree_built must be set before the SDC is read, or the port budgets count
  # from the ideal clock edge while the registers see the propagated tree.
  if {$parasitics eq "extracted"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $root/constraints/almond_wcd.sdc
  if {[info exists ::clock_arrival::chosen]} {
    puts "port budget references: [array names ::clock_arrival::chosen]"
  }
  if {$parasitics eq "extracted"} {
    set_propagated_clock [all_clocks]
    set clocks propagated
  } else {
    set clocks ideal
  }

  # Report the worst paths, in ps
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "FLAT_RESULT %s %s %s setup %.1f hold %.1f parasitics %s clocks %s" \
    $mode $role $corner $setup $hold $parasitics $clocks]
  exit 0
}

# Run every mode and corner in its own session, since a session holds one set of constraints
file mkdir $build
set passed 0
set failed 0
proc item {ok label detail} {
  global passed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $label: $detail"
  if {$ok} { incr passed } else { incr failed }
}
foreach file [list $top_netlist $slice_netlist] {
  if {![file exists $file]} {
    item 0 input "$file is missing"
  }
}
if {([spef_file FLAT_TOP_SPEF SS] eq "") != ([spef_file FLAT_SLICE_SPEF SS] eq "")} {
  item 0 parasitics "parasitics were given for one level only"
}
foreach variable {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  foreach corner {SS FF} {
    set file [spef_file $variable $corner]
    if {$file ne "" && ![file exists $file]} {
      item 0 parasitics "$file is missing"
    }
  }
}
if {$failed} {
  puts "flat_timing: $passed passed, $failed failed"
  exit 1
}

# Judge ideal-clock figures too, but never let them stand as a pass
if {[spef_file FLAT_TOP_SPEF SS] eq ""} {
  item 0 parasitics "none given, so every figure below has ideal clocks and is not a sign-off figure"
}

# Stitch the nets across slice pins for each corner
if {[spef_file FLAT_TOP_SPEF SS] ne ""} {
  foreach corner {SS FF} {
    set boundary $build/boundary_$corner.spef
    puts "- stitching boundary nets at $corner into [file tail $boundary]"
    flush stdout
    if {[catch {exec python3 $root/scripts/spef_stitch.py --top [spef_file FLAT_TOP_SPEF $corner] \
        --slice [spef_file FLAT_SLICE_SPEF $corner] --out $boundary 2>@1} message]} {
      item 0 "stitch $corner" [string range $message end-300 end]
      file delete $boundary
    } else {
      puts $message
    }
  }
}
# The sessions run side by side, one thread each, and are read in order
set jobs {}
foreach mode $modes {
  foreach {role corner} $corners {
    set log $build/flat_${mode}_${role}.log
    puts "- $mode $role ($corner): sta session, log [file tail $log]"
    flush stdout
    set ::env(FLAT_JOB) [list $mode $role $corner]
    lappend jobs [list $mode $role $log [open "|sta -no_init -no_splash -exit [info script] >& $log" w]]
  }
}
foreach job $jobs {
  lassign $job mode role log channel
  set code [catch {close $channel} message]
  set text [read [open $log]]
  if {![regexp {FLAT_RESULT \S+ \S+ \S+ setup (\S+) hold (\S+) parasitics (\S+) clocks (\S+)} $text -> setup hold parasitics clocks]} {
    item 0 "$mode $role" "no result (sta: [string range $message 0 200])"
    continue
  }
  if {$parasitics eq "extracted"} {
    if {![regexp {FLAT_ANNOTATION \S+ \S+ \S+ unannotated (\d+) partial (\d+)} $text -> unannotated partial]} {
      item 0 "annotation $mode $role" "no count of annotated drivers"
    } else {
      item [expr {$unannotated == 0 && $partial == 0}] "annotation $mode $role" \
        "$unannotated unannotated drivers with a load, $partial partially annotated"
    }
  }
  set basis "parasitics $parasitics, clocks $clocks"
  if {$parasitics eq "none"} {
    set basis "NO PARASITICS, ideal clocks: placed trial data, not a sign-off figure"
  }
  item [expr {$setup >= 0}] "setup $mode $role" [format "worst slack %.1f ps (%s)" $setup $basis]
  item [expr {$hold >= 0}] "hold $mode $role" [format "worst slack %.1f ps (%s)" $hold $basis]
}
puts "flat_timing: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
