# Almond-WCD top: the final database, DEF, netlist and SPEF of a variant
#
# Runs in place of ORFS's final report step (scripts/final_report.tcl) on the
# routed top (variant base) and after eco_skew.tcl (variant eco). It writes
# 6_final.odb, 6_final.def, 6_final.v and 6_final.spef from 6_1_fill.odb with
# that step's commands and in its order, and leaves out its IR analysis and
# metrics report, which took 11 of its 12 minutes on the top and which nothing
# reads: sign-off runs its own extraction and IR analysis, and the hand-off
# takes both from sign-off. eco.tcl reads the base variant's SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
# As in ORFS's step: layer_rc.tcl gives M8 and M9 their resistance, which the
# database keeps for later drop analyses
source_step_tcl PRE FINAL_REPORT

set_propagated_clock [all_clocks]

# Connect the supply pins of every cell that a step before added
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v \
  -remove_cells [find_physical_only_masters]

if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "final_write: RCX_RULES is not set, so no SPEF can be extracted"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap

source_step_tcl POST FINAL_REPORT

foreach file {6_final.odb 6_final.def 6_final.v 6_final.spef} {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "final_write: $file was not written"
  }
}
puts "final_write: 6_final.odb, 6_final.def, 6_final.v and 6_final.spef written"
