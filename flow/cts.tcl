# port budgets behind the tree
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built, so they are read again
# here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# repair
# Delay cells are freed for hold repair alone.
set channel [open $::env(PLATFORM_DIR)/cells/hold_only.txt]
set hold_only [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
close $channel
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use [get_lib_cells $hold_only]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells $hold_only]
detailed_placement
check_placement -verbose
