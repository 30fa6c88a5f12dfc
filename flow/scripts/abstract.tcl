# Partition LEF and the Liberty view of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set source $::env(MUB_ABSTRACT_SOURCE)

read_db $::env(RESULTS_DIR)/$source.odb

# The views are written from the SDC without port drivers, because
# write_timing_model would count the clock port's driver into every arc.
set ::env(ABSTRACT_VIEWS) 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(MUB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $source]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
