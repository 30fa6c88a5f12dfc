# Placement guides of the spine units, from the instance hierarchy

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set part_height [expr {double([[[ord::get_db] findMaster mub_part] getHeight]) / $dbu}]
set spine_bottom $part_height
set spine_top [expr {$height - $part_height}]
set middle_x [expr {$width / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]

# Bus strips stand in the middle of the gap between the first two bank
# pairs (and mirrored), clear of the bank registers on either side of it.
set strip_west [expr {$width / 4 - 3}]
set strip_east [expr {$strip_west + 6}]

# Unit name, box in um, instance name prefixes and exceptions. Ingress sits
# at the west end beside its pins, while its hop registers stay free to
# follow their partitions. Bus stage 1 is a strip in the west third and
# stage 2 one in the east third. Each box holds its cells at 15 to 35%.
set guides [list \
  ingress [list 2 $middle_y 24 $spine_top] {u_ingress/} {u_ingress/u_hop_} \
  bus_stage1 [list $strip_west $spine_bottom $strip_east $spine_top] {u_dma/stage1_ u_dma/u_icg_stage1} {} \
  bus_stage2 [list [expr {$width - $strip_east}] $spine_bottom [expr {$width - $strip_west}] $spine_top] \
    {u_dma/stage2_ u_dma/dma_out_ u_dma/u_icg_stage2} {}]

# Bank registers in a strip beside the bank's pin edge, clear of its
# keep-out: write data with its partition select, address, and the read
# data register, whose next stage has the whole cycle to reach the middle.
set bank_strip $::env(MUB_BANK_STRIP)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set box [$inst getBBox]
  set bank_y0 [expr {double([$box yMin]) / $dbu}]
  set bank_y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {double([$box xMin]) / $dbu - $::env(MUB_BANK_KEEPOUT)}]
    set x0 [expr {$x1 - $bank_strip}]
  } else {
    set x0 [expr {double([$box xMax]) / $dbu + $::env(MUB_BANK_KEEPOUT)}]
    set x1 [expr {$x0 + $bank_strip}]
  }
  lappend guides bank$bank [list $x0 $bank_y0 $x1 $bank_y1] \
    [list "u_xbar/g_bank\[$bank\]." "u_xbar/bank_out_q\[$bank\]"] {}
}

# The AXI engine, cache and APB port get no box. Their pins in the middle
# of the north and south edges pull them to the middle of the spine, and a
# fence there also pushed out the crossbar logic that shares the gap between
# the middle bank pairs, which detailed placement could not legalize
# (DPL-0034 on 439 cells). Their placement is reported instead.
foreach {name prefixes} {engine {u_axi/ u_cache/} apb {u_apb/}} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  puts [format "Unit %s: %d cells centred at %.1f %.1f um" $name $count \
    [expr {$sum_x / max($count, 1) / $dbu}] [expr {$sum_y / max($count, 1) / $dbu}]]
}

# The units are guided after global placement. With regions of its own the
# global placer did not converge (overflow stayed at 0.8 after 1,500
# iterations, since each region's area is taken from the other cells), and
# check_placement crashes on a database that holds regions (vector range
# check). So the members of a unit are mapped from where the placer put them
# into their box, keeping their order, and detailed placement legalizes them
# there without a fence.
# Instance names carry escaped brackets (g_bank\[0\]), which are dropped
# before the prefixes are compared.
foreach {name box prefixes exceptions} $guides {
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set wanted 0
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        set wanted 1
      }
    }
    foreach prefix $exceptions {
      if {[string first $prefix $inst_name] == 0} {
        set wanted 0
      }
    }
    if {$wanted} {
      lappend members $inst
    }
  }
  if {$members eq {}} {
    utl::error FLW 121 "Guide $name matches no instance."
  }

  # Buffer chains go with their flops: the output inverter and buffers to the
  # next flop, and the input buffers from a port. SDFH has only QN, so every
  # bus bit leaves its flop through an inverter, and the global placer also
  # buffered the bus where it had put the stages. Left behind at x = 225 to
  # 300 um, those cells carried the bus across the east bank pair two more
  # times.
  set taken [dict create]
  foreach inst $members {
    dict set taken $inst 1
  }
  set followers {}
  set work $members
  while {$work ne {}} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_name [string map {\\ {}} [$load_inst getName]]
        set excluded [dict exists $taken $load_inst]
        foreach prefix $exceptions {
          if {[string first $prefix $load_name] == 0} {
            set excluded 1
          }
        }
        if {!$excluded && [$load isInputSignal] && [regexp {^(INV|BUF)} [[$load_inst getMaster] getName]]} {
          dict set taken $load_inst 1
          lappend followers $load_inst
          lappend work $load_inst
        }
      }
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set chain {}
      while {[$net getBTerms] eq {}} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set chain {}
          break
        }
        set driver_inst [$driver getInst]
        if {![regexp {^(INV|BUF)} [[$driver_inst getMaster] getName]] || [dict exists $taken $driver_inst]} {
          set chain {}
          break
        }
        lappend chain $driver_inst
        set net [[$driver_inst findITerm A] getNet]
      }
      foreach driver_inst $chain {
        dict set taken $driver_inst 1
        lappend followers $driver_inst
      }
    }
  }
  lappend members {*}$followers

  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }

  lassign $box x0 y0 x1 y1
  set box_x0 [expr {round($x0 * $dbu)}]
  set box_y0 [expr {round($y0 * $dbu)}]
  set box_x1 [expr {round($x1 * $dbu)}]
  set box_y1 [expr {round($y1 * $dbu)}]

  set area 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set span_x [expr {$box_x1 - $box_x0 - [$master getWidth]}]
    set span_y [expr {$box_y1 - $box_y0 - [$master getHeight]}]
    set new_x [expr {$box_x0 + round($span_x * ($x - $x_low) / max(1.0, $x_high - $x_low))}]
    set new_y [expr {$box_y0 + round($span_y * ($y - $y_low) / max(1.0, $y_high - $y_low))}]
    $inst setLocation $new_x $new_y
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts [format "Guide %s: %.1f %.1f %.1f %.1f um, %d cells, %.0f%% of the box" $name $x0 $y0 $x1 $y1 \
    [llength $members] [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
  puts "Guide $name: [llength $followers] output inverters and buffers follow their flops"
}

