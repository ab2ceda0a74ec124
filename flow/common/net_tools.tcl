# Net tools shared by the flow's hook scripts

# Return the output pin that drives a net, or "" if none does
# On a net with several drivers the first output pin is returned, or the last
# one if which is last.
proc driver_of {net {which first}} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {![llength $drivers]} { return "" }
  return [lindex $drivers [expr {$which eq "last" ? "end" : 0}]]
}
