# ----------------------------------------------------------------------------
# scan_order_case.tcl    chain order step on a given database
# ----------------------------------------------------------------------------

# Runs the tree stage's chain order on CASE_ODB as the stage would, through
# the flow's make target for its settings. Its chain report goes to
# CASE_DIR, and the database is not written.

read_db $::env(CASE_ODB)
set ::env(RESULTS_DIR) $::env(CASE_DIR)
source $::env(FLOW_DIR)/scan_order.tcl
