# ============================================================================
# finish.tcl  Final database, DEF and extracted timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set stage_dir $::env(BUILD_DIR)/final
file mkdir $stage_dir
set_thread_count $threads

read_db $::env(BUILD_DIR)/eco2/$top_module.odb

# ----------------------------------------------------------------------------
# Checks and final database
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supplies

# Written ahead of extraction, which drops the router's patches
write_db  $stage_dir/$top_module.odb
write_def $stage_dir/$top_module.def

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stage_dir/$top_module.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$top_module.spef
}

write_figures $stage_dir/figures.txt
set reports {
  {report_clock_skew -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
  {report_checks -path_delay min -scenes slow -group_path_count 5 -format end}
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
}
file delete $stage_dir/timing.txt
foreach report $reports {
  tee -file $stage_dir/timing.txt -append $report
}
