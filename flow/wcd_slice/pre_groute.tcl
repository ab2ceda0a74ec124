# Directory slice before global routing

# Relax the tree's rules above the routing layers
# The tree's 4 um spacing rule on Pad widened every detailed-routing worker's
# halo and doubled the router's work (flow/common/ndr_rules.tcl).
source [file join [file dirname [info script]] .. common ndr_rules.tcl]
relax_ndr_above_routing
