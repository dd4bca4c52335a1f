# DATABASE
read_db $::env(CORE_BUILD_DIR)/$stage_input

# THREADS
# Timing repair runs on one thread, because the timer's slacks on one database
# varied between runs at six threads. Only the router takes the stage's count.
set stage_threads [thread_count]
set_thread_count 1

# LIBRARIES
# Repair sees both corners, so hold is fixed at the fast one and setup at the slow one.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINTS
# Any SDC warning stops the stage, so a constraint that matches nothing cannot pass unseen.
tee -variable sdc_log [list read_sdc $::env(CORE_SDC_FILE)]
if { [regexp -line {^.*WARNING.*$} $sdc_log] } {
  error "warnings reading $::env(CORE_SDC_FILE)"
}
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
