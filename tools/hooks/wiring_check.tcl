# Wiring opens by laypnr's own check

# Count opens and loose ends of the wiring by metal alone, which the router's marker count does not show.
set ::wiring_faults [check_wiring]
puts "hook: check_wiring found $::wiring_faults fault(s)"
