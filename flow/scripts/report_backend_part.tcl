# Partition figures at one corner: slack, clock latency by sink group, cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MUB_REPORT_STAGE)
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
uplevel #0 {source $::env(MUB_SDC)}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Slack
puts "FIGURE corner $corner mode [setting SIGNOFF_MODE func] stage $stage"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock latency by sink group, the mean of the early and late arrival of
# the rising edge
proc arrival {vertex side} {
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  return [tcl::mathfunc::$side {*}$times]
}

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {([arrival $vertex max] + [arrival $vertex min]) / 2 * 1e12}]
}

set groups [dict create flops {} srams {}]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "fakeram_256x64"} {
    dict lappend groups srams [latency $pin]
  } else {
    dict lappend groups flops [latency $pin]
  }
}
set all {}
dict for {group values} $groups {
  set all [concat $all $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "FIGURE latency %s sinks %d min %.1f mean %.1f max %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts [format "FIGURE skew %.1f ps over %d sinks" \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
report_clock_latency -clock clk -digits 1

# Cells
set counts [dict create hold 0 clock 0 cells 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict incr counts cells
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[regexp {^hold} [$inst getName]] || [string match HB* [$master getName]]} {
    dict incr counts hold
  }
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock
  }
}
puts "FIGURE cells $counts"
report_design_area
