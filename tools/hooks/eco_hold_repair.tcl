# Hold repair of an ECO, in place

# Pad only the ends under the hold margin, and move no cell, so that the frozen placement and clock tree hold.
repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -hold_missed_only -skip_cell_moves
puts "hook: hold repaired to $::hold_margin ps at the ends that missed it, no cell moved"
