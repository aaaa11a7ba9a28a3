# Wire estimates from the layer RC table
# The flow's LAYER_PARASITICS_FILE: each stage sources it where it would
# source the generated setRC.tcl. laypnr then estimates from the table's
# values alone, at each corner the values that the table gives for it, also
# after an extraction in the same session has read the extraction rules
# (set_estimate_model openroad). Every stage therefore estimates with the
# table that is handed over, at the sign-off's parasitic corners.
source $::env(PLATFORM_DIR)/setRC.tcl
set_estimate_model openroad
