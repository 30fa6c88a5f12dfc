# Placed top: slack at SS and FF, cells, Vt mix, congestion by region

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format end

# Cells by kind and Vt
set block [ord::get_db_block]
set counts [dict create logic 0 buffer 0 flop 0 tap 0 macro 0]
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    set kind flop
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind ne "macro" && $kind ne "tap" && [regexp {_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr vt $flavor
  }
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts flop]}]
dict for {kind count} $counts {
  puts "FIGURE cells_$kind $count"
}
dict for {flavor count} $vt {
  puts [format "FIGURE vt_%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
report_design_area

# Trial global route with the routing stage's own capacities
source $::env(PRE_GLOBAL_ROUTE_TCL)
set congestion_file $::env(REPORTS_DIR)/3_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $congestion_file

# Overflow by region of the floorplan, from the router's own report
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set part_height [expr {double([[[ord::get_db] findMaster mub_part] getHeight]) / $dbu}]
set bank_bottom [expr {$part_height + $::env(MUB_CORRIDOR)}]
set bank_top [expr {$height - $part_height - $::env(MUB_CORRIDOR)}]
set overflow [dict create north 0 corridor_north 0 banks 0 corridor_south 0 south 0]
set stream [open $congestion_file]
set text [read $stream]
close $stream
foreach {- used y0 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \([\d.]+, ([\d.]+)\) - \([\d.]+, ([\d.]+)\)} $text] {
  set y [expr {($y0 + $y1) / 2}]
  if {$y > $height - $part_height} {
    set region north
  } elseif {$y > $bank_top} {
    set region corridor_north
  } elseif {$y > $bank_bottom} {
    set region banks
  } elseif {$y > $part_height} {
    set region corridor_south
  } else {
    set region south
  }
  dict incr overflow $region $used
}
dict for {region count} $overflow {
  puts "FIGURE overflow_$region $count"
}

# Setup after a trial repair in this session, which is not saved. The flow
# repairs timing only after the clock tree, so this is what placement allows.
repair_timing -setup -skip_last_gasp
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
