# Overrun ECO extraction

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set started [eco::begin_stage extract]

# Load the routed patch and save it as this stage's database before extraction, which drops the router's patches
eco::load route
flow::save

# Extract the drawn wires once, since the platform has a single set of rules, and time both corners on them
set spef [file join $flow::stage_dir design.spef]
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
flow::report_timing_summary
flow::write_metric extracted_nets [llength [[ord::get_db_block] getNets]]
eco::report_run_time $started
flow::stop_on_problems "ECO extraction"
