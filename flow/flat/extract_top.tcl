# ----------------------------------------------------------------------
# extract_top.tcl           Top-level parasitics for flat timing
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves the slow
# and the fast corner alike, as the lane's own views do.
read_db $::env(FLAT_TOP_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLAT_TOP_SPEF)
