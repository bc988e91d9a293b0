# Setup repair of an ECO, in place

# Change only the cells of the failing paths, and move none, so that the frozen placement and clock tree hold.
# laypnr's repair otherwise also moves cells along late paths and may change the clock tree on a near miss.
repair_timing -setup -setup_margin $::repair_margin -few_cells -skip_cell_moves
puts "hook: setup repaired to $::repair_margin ps on the cells of the failing paths, none moved"
