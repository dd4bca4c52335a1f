# One corner per session, since with several corners loaded the fast view
# takes the slow corner's clock-to-output delays.
set corner_name $::env(VIEW_CORNER)
set library_list [dict get [list slow_1p08V_125C $::env(SLOW_LIB_FILES) \
  typ_1p20V_25C $::env(TYP_LIB_FILES) fast_1p32V_m40C $::env(FAST_LIB_FILES)] $corner_name]
set view_dir $::env(CORE_BUILD_DIR)/views
file mkdir $view_dir

# DATABASE
read_db $::env(CORE_BUILD_DIR)/6_final.odb
foreach library $library_list {
  read_liberty $library
}

# CONSTRAINTS
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORE_BUILD_DIR)/6_final.spef

# TIMING VIEW
write_timing_model -library_name flambeau_core_$corner_name $view_dir/flambeau_core_$corner_name.lib

# PHYSICAL VIEW, NETLIST, PARASITICS AND CONSTRAINTS
if { $corner_name == "slow_1p08V_125C" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/flambeau_core.lef
  file copy -force $::env(CORE_BUILD_DIR)/6_final.v $view_dir/flambeau_core.v
  file copy -force $::env(CORE_BUILD_DIR)/6_final.spef $view_dir/flambeau_core.spef
  file copy -force $::env(CORE_SDC_FILE) $view_dir/flambeau_core.sdc
}
