# ASAP7 timing views of one corner, for the project's own STA scripts
#
# read_asap7_libraries reads the AO, INVBUF, OA, SEQ and SIMPLE views of each
# flavour in flavours (LVT, SLVT, RVT) at corner (SS, TT or FF) from
# library_folder, then the views of the two SRAMs, and stops with an error
# when a view is missing.
proc read_asap7_libraries {library_folder corner flavours} {
  foreach flavour $flavours {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $library_folder/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        error "no $part $flavour library for $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $library_folder/fakeram_256x128.lib
  read_liberty $library_folder/fakeregfile_64x64.lib
}
