# Directory slice ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_tools.tcl]
set source_dir $::env(SLICE_ECO_SOURCE)

# Load the routed slice
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Bar the platform's cells here as the flow's own stages do
# The edits below name their cells, so the list guards against a later repair
# command picking a barred cell.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the routed parasitics at every corner
# Read once, the extracted parasitics serve the slow corner alone, and fast-corner
# hold then reads several ps away from sign-off's.
read_parasitics $source_dir/6_final.spef $::env(CORNERS)

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)

# Free the delay cells
# The platform's list bars every cell with xp in its name, the HB delay cells
# among them.
unset_dont_use [get_lib_cells */HB*]

report_corner_slack "before the edits" $::env(CORNERS)

# Remove the filler cells
remove_fillers

# Relax the tree's spacing rules on M1 and M2
# One pass of the router over the untouched routed slice left 370 metal spacing
# markers on M1 and M2, each between a net with a tree rule and a rail, a pin or
# a neighbour's wire, and none with the rules relaxed there. Double spacing
# stays from M3 up.
relax_ndr_spacing {M1 M2}

# Relax the rules above the routing layers
# The route stage does this since the tree's 4 um rule on Pad was found to
# double the router's work; a database routed before then gets it here.
relax_ndr_above_routing

# Split the clock leaves whose register pins pass the clock slew limit
# The slow corner's slew is the largest, so the tree is held to the specification's
# 60 ps there too.
global_route -start_incremental
set edited {}
set changed_nets {}
split_slow_clock_leaves 60.0 edited changed_nets

# Estimate the edited clock nets
# Hold is judged on the tree as it will stand. The nets of the new and moved leaf
# buffers have no routed parasitics until the reroute, so they are estimated from
# placement and every other net keeps the routed SPEF.
set estimated [estimate_edits $edited $changed_nets]
puts "eco: $estimated clock nets estimated after the clock edits"
report_corner_slack "after the clock edits" $::env(CORNERS)

# Put delay cells ahead of the hold endpoints under the margin
# Flat timing at the top reads hold inside the slice 4 to 6 ps worse, so every
# endpoint below 12 ps at the fast corner gets a delay cell. One cell serves the
# endpoints of a net below 16 ps, placed at their centroid, because the loads left
# behind speed up. It grows from HB1 to HB4 until they read 16 ps, and a second
# stage follows if HB4 is not enough.
set hold_select 12.0
set hold_target 16.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_hold edited changed_nets $hold_select $hold_target $delay_cells -scenes fast -snap 1
report_corner_slack "after the hold edits" $::env(CORNERS)

# Route the clock and hold edits together
# Each call of the detailed router works over the whole slice, so every edit of
# the stage is routed in one call.
reroute $edited $changed_nets

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the fill stage of the variant
# ORFS copies the route stage's SDC as the final one, and this variant has no route stage.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# Extract the routed edits and report the slack at every corner
extract_apart 6_eco $::env(CORNERS)
