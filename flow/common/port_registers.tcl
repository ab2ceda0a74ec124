# Port register search

# Collect the registers that reach a signal port through combinational logic alone
# The result maps each register's name to the ports that reach it, in the order
# found. Ports whose name is in skip are left out, and slices and clock gates end
# the search.
proc port_registers {skip} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] ""] in $skip || [$bterm getSigType] ne "SIGNAL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
          dict lappend found [$inst getName] [$bterm getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending [$other getNet] }
        }
      }
    }
  }
  return $found
}
