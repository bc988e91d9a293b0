# Partition clock tree

# Build the tree in a later stage, from the placed design
error "clock: the tone_partition clock tree stage is not written yet"
