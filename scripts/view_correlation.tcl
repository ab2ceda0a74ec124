# Slice view correlation against flat timing

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_folder $flow_home/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] asap7_libraries.tcl]
set corner $::env(CORR_CORNER)
set top_netlist $::env(CORR_TOP_NETLIST)
set top_spef $::env(CORR_TOP_SPEF)
set slice_view [expr {[info exists ::env(CORR_SLICE_LIB)] ? $::env(CORR_SLICE_LIB) : ""}]
sta::set_thread_count 2

# Read the cell libraries of the corner
read_asap7_libraries $library_folder $corner {LVT SLVT}

# Link the top with the slice view or with the slice netlist
if {$slice_view ne ""} {
  puts "correlation: $corner, slice view [file tail $slice_view]"
  read_liberty $slice_view
  read_verilog $top_netlist
  link_design almond_wcd
  read_spef $top_spef
} else {
  puts "correlation: $corner, flat"
  read_verilog $::env(CORR_SLICE_NETLIST)
  read_verilog $top_netlist
  link_design almond_wcd
  foreach slice [get_cells -filter "ref_name == wcd_slice" *] {
    read_spef -path [get_full_name $slice] $::env(CORR_SLICE_SPEF)
  }
  read_spef $top_spef
}

# Read the top constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/almond_wcd.sdc
set_propagated_clock [all_clocks]

# Time every interface group at its worst path
set groups {
  out beat  {beat_data* beat_valid}
  out cpl   {cpl_index* cpl_status* cpl_valid}
  out credit {loc_credit mir_credit}
  out bist  {bist_done bist_fail* clear_busy}
  out scan  {scan_out*}
  in  loc   {loc_entry* loc_index* loc_op* loc_restore loc_valid}
  in  mir   {mir_entry* mir_op* mir_valid}
  in  req   {req_addr* req_kind* req_valid}
  in  bist  {bist_start}
  in  scan  {scan_in* scan_en}
}
foreach {direction group patterns} $groups {
  set pins [get_pins [lmap pattern $patterns { string cat u_slice_*/ $pattern }]]
  foreach side {min max} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "CORR $corner $direction $group $side none"
      continue
    }
    set end [lindex $ends 0]
    puts [format "CORR %s %s %s %s %.1f %s %s" $corner $direction $group $side \
      [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
}

# Show the worst hold path each way in full
foreach {direction patterns} {out {beat_data* cpl_* *_credit bist_done bist_fail* clear_busy} in {loc_* mir_* req_* bist_start}} {
  puts "correlation: worst hold path, slice $direction"
  report_checks -path_delay min -through [get_pins [lmap pattern $patterns { string cat u_slice_*/ $pattern }]] \
    -format full_clock_expanded -fields {slew cap} -digits 1
}

# Show chosen endpoints in full
if {[info exists ::env(CORR_ENDPOINTS)]} {
  foreach pin $::env(CORR_ENDPOINTS) {
    puts "correlation: hold path to $pin"
    report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -fields {slew cap} -digits 1
  }
}
