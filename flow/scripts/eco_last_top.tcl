# Last repair of the routed top, after the ECO rounds (top_backend.mk)
#
# The rounds mend slew with repair_design, which judges a net on its
# Steiner estimate, and hold on nets that they can only estimate before
# routing them. After both rounds of top-outline, sign-off read two kinds of
# miss on the extraction:
#  - 20 crossbar inverters that drive the partitions' read data (mem_rdata)
#    across the spine had 321 to 348 ps of slew at their outputs against
#    320. Each drives one partition pin over about 156 um of M6 beside the
#    other read-data nets: 41 fF, 31 of it coupling, behind 1,850 ohm
#    (u_xbar/_12431_, an INVx2). repair_design saw a clean net there.
#  - one bus input (dma_in_data[70] into bus stage 1) missed hold by 16.5 ps
#    at SS, where the second round had repaired hold to +5 ps before its
#    routing.
# Flat timing across both levels also read six inputs of u_part_sw short of
# hold at FF (u_part_sw/in_valid, -2.9 ps), where the partition's timing
# view gave them 5 to 7 ps.
# This session reads the last round's extraction for each corner. It sizes
# up each driver whose output slew is over MUB_LAST_SLEW_TARGET to the
# smallest cell of its family and flavour that brings the pin under it on
# the extracted net. Then it puts a buffer (MUB_LAST_HOLD_CELL) ahead of
# each endpoint with less hold than MUB_LAST_HOLD_MARGIN
# (MUB_LAST_PART_HOLD_MARGIN at a partition's pin) at either corner's
# window, up to MUB_LAST_HOLD_TRIES in turn, while setup at the slow window
# keeps MUB_LAST_SETUP_ROOM. Only the cells it changes move, and only their
# nets lose their wires. It writes MUB_ECO_OUT_grt.odb, which the route
# session of eco_top.tcl routes.
#
# Inputs: MUB_ECO_IN, MUB_ECO_OUT (without suffix), MUB_LAST_DRY (1: report
# only, write nothing).

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in $::env(MUB_ECO_IN)
set eco_out $::env(MUB_ECO_OUT)
set dry [expr {[info exists ::env(MUB_LAST_DRY)] && $::env(MUB_LAST_DRY)}]
load_design $eco_in.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spef $::env(RESULTS_DIR)/$eco_in.spef
if {![file exists $spef]} {
  utl::error FLW 330 "No extraction of $eco_in: $spef"
}

# Nets that this session adds have no SPEF: they are estimated, and the
# SPEF, read per corner, overrides the estimate on every existing net.
proc read_wires {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}

# Sign-off times each corner alone, with that corner's neighbour window on
# every port delay; the SDC is read again for each role (as in eco_top.tcl).
proc constrain {role} {
  set ::SIGNOFF_ROLE $role
  set ::clock_tree_built 1
  uplevel #0 {source $::env(MUB_SDC)}
}

proc figures {label} {
  constrain slow
  set setup [worst_slack -max]
  set slow_hold [worst_slack -min -corner slow]
  set slew [sta::max_slew_violation_count]
  constrain fast
  puts "FIGURE last $label: setup [format %.1f $setup] ps,\
    hold [format %.1f $slow_hold] ps at the slow corner\
    and [format %.1f [worst_slack -min -corner fast]] ps at the fast one,\
    $slew pins over the slew limit"
}

read_wires
figures before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {!$dry} {
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}

# Drivers over the slew limit
# Times here are the SDC's, in ps. The design's transition limit is set to
# MUB_LAST_SLEW_TARGET for this search, so that the report also lists the
# pins within the margin of the Liberty limit (320 ps).
# Violator lines: pin, limit, slew, slack, (VIOLATED)
constrain slow
set_max_transition $::env(MUB_LAST_SLEW_TARGET) [current_design]
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set parsed 0
set drivers {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    incr parsed
    lappend drivers $name $limit $slew
  }
}
if {$parsed != [sta::max_slew_violation_count]} {
  utl::error FLW 331 "The slew report gave $parsed violators, the count says [sta::max_slew_violation_count]."
}

# Cells of the family and flavour of a master, by area, that the flow may
# use: INVx2_ASAP7_75t_R gives INVx3_ASAP7_75t_R, INVx4_ASAP7_75t_R and so
# on.
proc family {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $master -> stem flavour]} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells -quiet */${stem}x*_$flavour] {
    set name [get_name $cell]
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned && ![dict exists $cells $name]} {
      dict set cells $name [get_property $cell area]
    }
  }
  return [lmap pair [lsort -real -index 1 [lmap {name area} $cells {list $name $area}]] {lindex $pair 0}]
}

set sized 0
set left 0
foreach {name limit slew} $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set inst [get_full_name $cell]
  set original [get_name [get_lib_cells -of_objects $cell]]
  set target $limit
  set cells [family $original]
  set start [lsearch -exact $cells $original]
  set best ""
  if {$start >= 0} {
    foreach master [lrange $cells [expr {$start + 1}] end] {
      replace_cell $inst $master
      if {[get_property $pin slew_max] <= $target} {
        set best $master
        break
      }
    }
  }
  if {$best eq ""} {
    replace_cell $inst $original
    incr left
    puts [format "FIGURE last slew %s: %.1f ps, no larger %s brings it under %.1f ps" $name \
      $slew $original $target]
  } else {
    incr sized
    puts [format "FIGURE last slew %s: %s for %s, %.1f ps to %.1f ps" $name $best $original \
      $slew [get_property $pin slew_max]]
  }
}
puts "FIGURE last drivers sized up $sized, left $left"
# A resized driver leaves its net's parasitics stale, and the first
# insertion below then stops with EST-0104.
read_wires

# Hold
# A buffer goes in front of the endpoint, at its place; each try is
# timed on the estimate of the new net. Where setup at the slow window would
# drop below the room, it becomes the fastest buffer
# (MUB_LAST_HOLD_FALLBACK) and the endpoint is left. remove_buffers is not
# used: the incremental global router then fails to merge the two nets'
# routes (GRT-0703, eco_top.tcl).
# A design limit far above the Liberty's gives the Liberty's limits back
# (a design limit of 320 ps put 183 pins over, against 20).
constrain slow
set_max_transition 1e6 [current_design]
set margin $::env(MUB_LAST_HOLD_MARGIN)
set part_margin $::env(MUB_LAST_PART_HOLD_MARGIN)
set room $::env(MUB_LAST_SETUP_ROOM)

# Pins of a partition take a margin of their own: the partition's timing
# view read hold at its inputs 7 to 8.5 ps better at FF than flat timing
# across both levels (u_part_sw/in_valid: +5.4 ps in the view, -2.9 ps
# flat, on the second round of top-outline).
proc hold_margin {pin} {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  return [expr {[$master getName] eq "mub_part" ? $::part_margin : $::margin}]
}
set index 0
set refused 0
# Timing a pin right after an insertion stops with EST-0104 (inconsistent
# parasitics state), so each pass times every endpoint first, then inserts
# one cell ahead of each that misses, then reads the wires again.
set added [dict create]
for {set pass 0} {$pass < $::env(MUB_LAST_HOLD_TRIES)} {incr pass} {
  set misses [dict create]
  foreach role {slow fast} {
    constrain $role
    foreach path [find_timing_paths -path_delay min -corner $role -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {max($margin, $part_margin)}]] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input" && ![dict exists $misses $name]
          && ![dict exists $added $name,full] && [get_property $path slack] < [hold_margin $pin]} {
        dict set misses $name [list $role [get_property $path slack]]
      }
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  constrain slow
  set setups [dict create]
  dict for {name miss} $misses {
    dict set setups $name [get_property [get_pins $name] slack_max]
  }
  set inserted {}
  dict for {name miss} $misses {
    set pin [get_pins $name]
    set setup [dict get $setups $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer eco_last_hold_${index}_
    insert_buffer -buffer_cell $::env(MUB_LAST_HOLD_CELL) -net $net -load_pins $pin \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name $buffer -net_name eco_last_hold_net_${index}_
    incr index
    # insert_buffer may name the cell otherwise, or leave the pin: the cell
    # is the pin's driver now.
    set iterm [sta::sta_to_db_pin $pin]
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [[$other getInst] getName]
      }
    }
    if {![dict exists $masters $buffer]} {
      lappend inserted $name $buffer $miss $setup
    } else {
      puts "FIGURE last hold $name: no delay cell went in"
    }
  }
  read_wires
  foreach {name buffer miss setup} $inserted {
    lassign $miss role hold
    constrain slow
    set after [get_property [get_pins $name] slack_max]
    if {$after < $room} {
      replace_cell $buffer $::env(MUB_LAST_HOLD_FALLBACK)
      dict set added $name,full 1
      incr refused
      puts [format "FIGURE last hold %s at the %s window: %.1f ps; a delay cell would leave setup %.1f ps (was %.1f), %s instead" \
        $name $role $hold $after $setup $::env(MUB_LAST_HOLD_FALLBACK)]
    } else {
      puts [format "FIGURE last hold %s at the %s window: %.1f ps, delay cell %s added (setup %.1f ps, was %.1f)" \
        $name $role $hold $buffer $after $setup]
    }
  }
}
foreach role {slow fast} {
  constrain $role
  puts [format "FIGURE last hold after the delay cells at the %s window: %.1f ps" $role \
    [worst_slack -min -corner $role]]
}
puts "FIGURE last delay cells on hold misses $index, refused $refused"
figures after

if {$dry} {
  exit
}

# Cells added, or resized to another footprint; a change of flavour alone
# keeps the footprint and the wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne $master} {
    regsub {_ASAP7_75t_[RLS]+$} [dict get $masters $name] "" before
    regsub {_ASAP7_75t_[RLS]+$} $master "" after
    if {$before ne $after} {
      lappend changed $inst
    }
  }
}
puts "FIGURE last cells added or resized [llength $changed]"

# Only the changed cells are legalized, the rest locked in place.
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
puts "FIGURE last nets rerouted [dict size $nets]"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/${eco_out}_grt.odb
