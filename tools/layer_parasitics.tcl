# Wire estimates from the extraction rules
# The flow's LAYER_PARASITICS_FILE: each stage sources it where it would
# source the generated setRC.tcl. It sources that table, and then has
# laypnr's estimates follow the kit's extraction rules
# (set_extraction_rules_file), also when a step sources setRC.tcl again
# (-flow). The table alone gave 8 to 26% less wire capacitance than
# extraction on Metal2 to Metal5 (flow_run8).
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
