read_db $::env(LAYOUT_DB)

# The kit's extraction rules hold one model, so every corner is extracted
# with model 0, as sign-off extracts ASAP7.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
