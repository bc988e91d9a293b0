# Hold repair at the missing ends alone

# Pad only the ends under the hold margin. laypnr's repair otherwise also pads ends that meet the margin narrowly,
# which on the routed partition took 611 buffers for the 163 ends that missed, against 71 with -hold_missed_only.
repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -hold_missed_only
puts "hook: hold repaired to $::hold_margin ps at the ends that missed it"
