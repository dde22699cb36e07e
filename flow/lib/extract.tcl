# Extraction drops the router's patches from the wires it reads, so it runs
# in a session of its own and only its parasitics are kept. The database is
# read without the platform's estimate settings, which lower the technology
# LEF's via resistances tenfold (2 ohm for 20 on Via1 to Via4).
set stem $::env(TRK_ROUTED)
read_db $::env(RESULTS_DIR)/$stem.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.typ.spef

# The extraction rules are nominal only. The slow and fast corners take
# their capacitance times 1.12 and 0.88, as signoff reads them. Each
# adjustment scales the extracted values, not the last adjusted ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$stem.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$stem.fast.spef
