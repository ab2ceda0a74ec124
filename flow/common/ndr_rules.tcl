# The clock tree's non-default rules, as the detailed router reads them

# Relax the tree's spacing rules to each layer's own spacing on the given layers
# In a new session the detailed router reads the clock pins beside the M1 and M2
# rails as breaking the tree's double-spacing rules, and no iteration can move a
# pin or a rail. The rules keep double spacing on the layers above.
proc relax_ndr_spacing {layer_names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set relaxed 0
  foreach rule [$block getNonDefaultRules] {
    foreach layer_name $layer_names {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        $layer_rule setSpacing [$layer getSpacing]
        incr relaxed
      }
    }
  }
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ndr_nets
    }
  }
  puts "ndr: [join $layer_names { and }] spacing relaxed in $relaxed layer rules of\
    [llength [$block getNonDefaultRules]] rules on $ndr_nets nets"
}

# Relax the tree's rules on the routing layers above MAX_ROUTING_LAYER
# The tree builder doubles the spacing of every routing layer in its rules, the
# Pad layer's 2 um among them (4 um). The detailed router widens the halo of
# each worker (MTSAFEDIST, 2 um) to the largest non-default spacing of any
# routing layer, so each worker of 4 um read 12 um square instead of 8 um. With
# the Pad rule at the layer's own spacing, the 0th pass over the slice's
# global-route database took 1 h 17 min of CPU instead of 2 h 53 min and ended
# with 13,508 markers against 13,506. Neither level routes above
# MAX_ROUTING_LAYER, so the rules there bind no wire.
proc relax_ndr_above_routing {} {
  set tech [[ord::get_db] getTech]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
      lappend names [$layer getName]
    }
  }
  if {![llength $names]} {
    error "ndr: no routing layer above $::env(MAX_ROUTING_LAYER)"
  }
  relax_ndr_spacing $names
}
