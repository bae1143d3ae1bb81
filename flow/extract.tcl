# Parasitic extraction of a routed database

source [file dirname [info script]]/kit.tcl

# Extract in a session of its own
# Extraction rewrites the routed wires in the database, which the detailed
# router can then no longer read, so it never runs in a session that routes.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Write one SPEF for each capacitance scale
# Each factor applies to the extracted values, not to the last scale written.
foreach {name factor} $::env(EXTRACT_SCALES) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_PREFIX)_$name.spef
}
