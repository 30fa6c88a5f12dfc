# Slew ECO on the routed partition, ahead of finishing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef

# Extraction
# extract_parasitics rewrites every wire and drops the router's patches, so
# it runs in a session of its own (MUB_ECO_STEP=extract) that writes nothing
# but the SPEF.
define_process_corner -ext_model_index 0 X
if {$::env(MUB_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# A single read left the fast corner's hold off, so the SPEF is read per corner.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Input pins over a slew bound, as a dict from net to pins
proc loads_over {bound} {
  set over [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bound} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}

proc worst_slew {pins} {
  set worst 0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [format "%.1f ps at %s" $worst $where]
}

read_parasitics $spef
set inputs [get_pins -hierarchical * -filter "direction==input"]
set target $::env(MUB_ECO_MAX_SLEW)
set over [loads_over $target]
puts "FIGURE eco before: worst slew [worst_slew $inputs], [sta::max_slew_violation_count] pins over the limit"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffers on the far loads
# Placement repair judged slew on estimated wires, and a long net with many
# loads can come out of the router much slower at its far end. Each net with
# loads over the target gets one buffer at the centroid of those loads, which
# then hang on a short net of their own.
set new_insts {}
set changed_nets {}
if {[dict size $over]} {
  global_route -start_incremental
  remove_fillers
}
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 301 "Clock net $net_name has loads over $target ps and is left to the tree."
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $pins] / $dbu}]
  set y [expr {double($sum_y) / [llength $pins] / $dbu}]
  insert_buffer -buffer_cell $::env(MUB_ECO_BUFFER) -net $net_name -load_pins $pins \
    -location [list $x $y] -buffer_name eco_slew_ -net_name eco_slew_net_
  set load_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set buffer [[$load_net getFirstOutput] getInst]
  if {![string match eco_slew_* [$buffer getName]]} {
    utl::error FLW 302 "insert_buffer left [lindex $pins 0] on [$load_net getName]."
  }
  lappend new_insts $buffer
  lappend changed_nets $net $load_net
  utl::info FLW 303 [format "%s %s at (%.1f, %.1f) takes %d loads of %s" [$buffer getName] \
    $::env(MUB_ECO_BUFFER) $x $y [llength $pins] $net_name]
}
puts "FIGURE eco buffers [llength $new_insts]"

if {[dict size $over]} {
  # Legalization of the new cells alone
  # Every other cell is locked, so only the buffers move, and then unlocked.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Routing of the changed nets
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 304 "The ECO left nets unrouted."
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb

# Result on extracted wires
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
foreach net $changed_nets {
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  puts "FIGURE eco net [$net getName]: [llength $pins] loads, worst slew [worst_slew $pins]"
}
set violations [sta::max_slew_violation_count]
set inputs [get_pins -hierarchical * -filter "direction==input"]
puts "FIGURE eco after: worst slew [worst_slew $inputs], $violations pins over the limit,\
  [dict size [loads_over $target]] nets over $target ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$violations > 0} {
  file delete $::env(RESULTS_DIR)/5_route.odb
  utl::error FLW 305 "$violations pins are still over the slew limit after the ECO."
}
