# Parasitics and timing of routed upt after STAGE (droute or eco): the
# extracted SPEF, written beside the database and read back for each corner.
# The timing ECO reads the detailed route's SPEF.
set_thread_count $::env(THREADS)
set stage $::env(STAGE)
set out $::env(BUILD_DIR)/$stage
set name [dict get {droute upt_routed eco upt_eco} $stage]
set design_input $out/$name.odb
source flow/upt_setup.tcl
set ::clock_tree_built 1
# The SPEF is read ahead of the constraints, so that the port budgets' reference
# pin, the register nearest the mean clock arrival, is chosen on the extracted
# wires, as sign-off chooses it (design review, finding L13).
extract_to_spef $out/$name.spef
read_corner_spef $out/$name.spef
read_sdc $::env(SDC_FUNC)
report_worst_slack -max
report_tns -max
report_worst_slack -min
