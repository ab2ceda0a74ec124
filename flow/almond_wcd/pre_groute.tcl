# Almond-WCD top before global routing

# Leave hold repair to the ECO
# On global-route parasitics the flow's hold repair placed one delay cell per
# legalization and incremental route, about three minutes each, and the first
# trunk tree had 120 endpoints to mend. The ECO repairs hold on extracted wires
# in one route instead. A negative margin ends the flow's hold repair at once,
# while setup is still repaired here.
set ::env(HOLD_SLACK_MARGIN) -1000

# Relax the tree's rules above the routing layers
# The tree's 4 um spacing rule on Pad widened every detailed-routing worker's
# halo and doubled the router's work (flow/common/ndr_rules.tcl).
source [file join [file dirname [info script]] .. common ndr_rules.tcl]
relax_ndr_above_routing
