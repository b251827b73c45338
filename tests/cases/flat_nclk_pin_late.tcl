# u_chan5's nclk pin behind 200 ps of extra wire delay, from the top's trunk tap to the partition's first
# clock buffer
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_chan5/nclk]] -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_chan5/nclk] -filter "direction == input && is_hierarchical == 0"] {
  set_assigned_delay -net -from $driver -to $load 200
}
