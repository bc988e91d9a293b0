# Clock tree with the router's own bounds

# Bound skew and slew in the tree builder, which otherwise spends skew on setup and leaves long trunks with slow edges.
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -apply_ndr none \
  -distance_between_buffers $::tree_buffer_distance -max_skew $::tree_skew -max_slew $::tree_slew
puts "hook: clock trees held to $::tree_skew ps of skew and a $::tree_slew ps edge at the registers"
