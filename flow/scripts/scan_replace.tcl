# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# Until the chains are stitched after placement, SE takes scan_en and SI
# takes the flop's own QN, which keeps the function and the wiring local.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 103 "No scan twin for [$master getName]."
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm SI] connect $output
  }
  incr replaced
}

# The kit's flop with an asynchronous set and reset (DFFASRHQN) has no scan
# twin. The RTL uses it only where a register must stop before the clock has
# sampled a reset pin; such flops stay out of the chains and are counted.
set remaining 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    incr asynchronous
  } elseif {[regexp {^DFF} $master]} {
    incr remaining
  }
}
puts "Scan: $replaced flops replaced, $remaining plain flops left,\
  $asynchronous flops with an asynchronous set or reset left out of the chains"
if {$remaining > 0} {
  utl::error FLW 104 "$remaining flops have no scan twin."
}
