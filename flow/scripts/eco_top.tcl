# Timing and slew ECO on the routed top, ahead of finishing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

# A single read leaves the fast corner's hold off, so the SPEF is read per
# corner.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

proc figures {label} {
  puts "FIGURE eco $label: setup [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps,\
    [sta::max_slew_violation_count] pins over the slew limit"
}

read_parasitics $spef
figures before

# Cells present before the ECO, with their masters, so that the cells it
# adds or resizes can be found afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Gated bus-stage trees
# The tree builder balances a clock gate's input as a sink of its own, so the
# registers behind the bus stages' gates came out about 67 ps ahead of the
# mean at SS, beyond the 44 ps that port registers may stray from it. Delay
# buffers ahead of each gate bring its registers back towards the mean.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set times {}
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# Mean rising arrival in ps
proc mean_arrival {pins} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [rise_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count * 1e12 : 0.0}]
}

# Register clock pins by instance name. Names hold brackets, so pins are
# looked up here rather than by get_pins.
set register_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set register_pins [$inst getName] $pin
  }
}
set registers [dict values $register_pins]

# Register clock pins behind a gate, through buffers
proc gated_sinks {gate register_pins} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[dict exists $register_pins [$inst getName]]} {
        lappend sinks [dict get $register_pins [$inst getName]]
      }
    }
  }
  return $sinks
}

set clock_buffer BUFx4f_ASAP7_75t_R
set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [gated_sinks $gate $register_pins]
  for {set step 0} {$step < 6} {incr step} {
    set early [expr {[mean_arrival $registers] - [mean_arrival $sinks]}]
    if {$early < $::env(MUB_ECO_GATE_OFFSET)} {
      break
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell $clock_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_gate_${index}_ -net_name eco_gate_net_${index}_
    incr index
  }
  puts [format "FIGURE eco gate %s: %d registers, %.1f ps ahead of the mean" [$gate getName] \
    [llength $sinks] [expr {[mean_arrival $registers] - [mean_arrival $sinks]}]]
}
puts "FIGURE eco delay buffers ahead of clock gates $index"

# Repair
# Only cells that the ECO adds or resizes may move, and only their nets are
# rerouted.
repair_design -slew_margin $::env(MUB_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(MUB_ECO_MARGIN) -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(MUB_ECO_MARGIN) -repair_tns 100

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell ahead of
# the endpoint, where setup has room for it. The HB cells are on the
# platform's dont-use list, so they are placed by name.
set delay_cell HB4xp67_ASAP7_75t_R
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(MUB_ECO_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 120} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_hold_${index}_ -net_name eco_hold_net_${index}_
  incr index
}
puts "FIGURE eco delay cells on hold misses $index"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "FIGURE eco cells added or resized [llength $changed]"

# Legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "FIGURE eco nets rerouted [dict size $nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 311 "The ECO left nets unrouted."
}
write_db $::env(RESULTS_DIR)/5_route.odb

# Result on extracted wires
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
figures after
