# Clock trunk layers for the router

# Name every trunk net with its layers, because the router takes a clock gate's clock pin for a register's and
# would route the nets into the gates as leaf nets, on any layer.
set_net_routing -layers $::clock_trunk_layers [get_nets [lmap net $::trunk_nets {$net getName}]]
puts "hook: [llength $::trunk_nets] trunk net(s) held to $::clock_trunk_layers"
