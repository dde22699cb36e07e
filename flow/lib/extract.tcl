# Extraction drops the router's patches from the wires it reads, so it runs
# in a session of its own and only its parasitics are kept.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TRK_ROUTED)
load_design $stem.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
