# Hold ECO of routed upt, third session: extraction and timing of the result
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco_hold
set design_input $out/upt_eco_hold.odb
source flow/upt_setup.tcl
set ::clock_tree_built 1
# the SPEF before the constraints, as sign-off reads them
extract_to_spef $out/upt_eco_hold.spef
read_corner_spef $out/upt_eco_hold.spef
read_sdc $::env(SDC_FUNC)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -violators > $out/max_slew.rpt
