# Setup repair on the failing paths alone

# Once any end misses, laypnr's repair otherwise sizes every cell for slack and area. At the top's global route one
# end 1.4 ps short took 6,466 cells, 5,279 of them to another threshold, mostly SLVT, and left 94 ps of slack.
repair_timing -setup -setup_margin $::repair_margin -few_cells
puts "hook: setup repaired to $::repair_margin ps on the cells of the failing paths"
