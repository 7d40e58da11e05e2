# Block timing model of one corner

set corner $::env(HANDOFF_CORNER)
set libraries [string toupper $corner]_LIB_FILES

# Load only this corner. With both loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional mode without driving cells, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
puts "Hand-off model: reading $::env(HANDOFF_MODEL_SDC)"
read_sdc $::env(HANDOFF_MODEL_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name vmu_$corner -cell_name vmu $::env(HANDOFF_LIBERTY)
puts "Hand-off model: wrote $::env(HANDOFF_LIBERTY)"
