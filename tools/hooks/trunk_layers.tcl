# laypnr layers of the clock trunks

# Hold the trunk nets to their layers
# set_net_routing is laypnr's own; its layers stay with the nets in the
# database, and nets behind new buffers take them over.
foreach net $::trunk_nets {
  set_net_routing -layers $::trunk_layers [get_nets $net]
}
puts "clocks: [llength $::trunk_nets] trunk nets held to $::trunk_layers"
