mub_top, register pairing of the rtl check
==========================================

Since run ``top-route`` the ``rtl`` check of the top has failed while the
bench passed on the same final netlist (gatesim) and ``equiv`` proved that
netlist equal to the synthesized one. On the final netlist of
``top-route-eco`` it took 33 minutes to report::

    fail outputs: 3 of 589 outputs differ from the RTL: m_axi_awid[0], m_axi_awid[1], m_axi_awid[2]
    fail registers: 2412 of 6716 registers' next states differ from the RTL: u_axi.m_axi_arid[0], ...
    fail macros: 16 of 1988 macro inputs differ from the RTL: u_part_sw/cfg_flush, u_part_sw/in_valid, ...
    note: 304 registers of the RTL have no partner: u_xbar.g_bank[7].macro_dest_q[0], u_ingress.entry_valid[0], ...
    note: 259 registers of the final netlist have no partner: u_apb.settle_count[0], ...

Reproduction
------------

We ran the check alone on the synthesized database of the same run, with a
copy of the top's configuration whose ``odb`` names ``1_synth.odb``
(``signoff run ... --only rtl -j 4``). It gives the same figures, every one of
them, in 208 seconds. So the cause lies in synthesis, not in scan insertion,
placement or the ECO.

Cause
-----

The check pairs the registers of the netlist with those of the RTL by name.
``mub_xbar`` and ``mub_cache`` hold some of their registers in unpacked arrays
(``bank_out_q``, ``bank_out_dest_q``, ``ret_data_q``, ``owner_q``), which the
slang frontend reads as memories. Coarse synthesis widens these memories
before they are mapped to flip-flops, and the flip-flops then take their names
from the widened rows:

=====================  ================  ===================
array                  in the RTL        in the netlist
=====================  ================  ===================
``bank_out_q``         8 x 128 bits      2 rows of 512 bits
``ret_data_q``         5 x 128 bits      1 row of 640 bits
``owner_q``            8 x 5 bits        2 rows of 20 bits
``bank_out_dest_q``    8 x 5 bits        2 rows of 20 bits
=====================  ================  ===================

A name then points at another element. In the synthesized netlist::

    DFFHQNx1_ASAP7_75t_L \bank_out_q[1][5]$_DFF_P_  (
      .CLK(clk),
      .D(\g_bank[4].rdata[5] ),

This flip-flop holds bit 5 of bank 4, and the check paired it with
``bank_out_q[1][5]`` of the RTL, bit 5 of bank 1. The 128 bits of bank 1 were
reported as differing, bank 4 of the RTL was left without a partner, and so
were the bits that no name of the RTL matched. The return registers, the tags
and the bank owners behind them differed in turn.

Synthesis also merges registers that load the same value in every cycle: the
unit reset stages (``reset_apb``, ``reset_cache``, ``reset_ingress`` and
``reset_xbar`` into ``reset_corridor``, ``reset_spine`` into ``reset_port``),
the four ``cfg_flush_q`` bits, ``awid_q`` into ``wb_bank_q``,
``fetch_bank_q`` into ``arid_q`` and ``wb_open_q`` into ``bready_q``. The
check found none of these copies while the arrays were misnamed, so many of
the registers that these reset stages clear were left without a partner too
(``settle_count``, ``batch_q``, ``dest_q``, ``macro_dest_q`` and the like),
together with the AXI write id and the partition inputs driven from those
registers. Once the arrays carry their own names, the check pairs the merged
copies by itself, as the table below shows. Keeping the copies apart, with
the arrays widened as before, still leaves 1,361 register next states
differing.

Fix
---

The top's synthesis hook (``flow/scripts/synth_keep_top.tcl``) maps every
memory of the top to flip-flops before coarse synthesis, so each element
keeps its RTL name (``bank_out_q[4][5]``). The arrays are flip-flops in any
case and the logic is the same. The netlist has three flip-flops fewer, the
three unnamed ones that synthesis had made in ``u_axi``, and 35 um2 more cell
area. The clock group script takes the partitions' return registers as words
0 to 3 of ``ret_data_q`` now, instead of bits below 512.

Result
------

The first row is the check within the whole sign-off run of
``top-route-eco``. The others are the ``rtl`` check alone, with 4 threads, on
databases that the committed flow built with the given synthesis hook.

===============================  ============  ===========  ===========  ===========  =============
synthesis, database              verdict       registers    unpaired,    outputs,     time
                                               differing    RTL / netl.  macro pins
===============================  ============  ===========  ===========  ===========  =============
before, routed (top-route-eco)   fail          2,412        304 / 259    3, 16        1,960 s
before, synthesized              fail          2,412        304 / 259    3, 16        208 s
copies kept apart, synthesized   fail          1,361        194 / 169    0, 4         163 s
arrays mapped, synthesized       pass          0            0 / 0        0, 0         179 s
arrays mapped, floorplan (scan)  pass          0            0 / 0        0, 0         183 s
arrays mapped, placed (chains)   pass          0            0 / 0        0, 0         176 s
===============================  ============  ===========  ===========  ===========  =============

With the arrays mapped, 6,893 of 6,900 register next states are proved. The
other seven, the ingress buffer's entry flags, read pointer, parity flags,
``record_kept`` and ``upd_ready``, rest on the check's 64 random runs of
20,000 cycles, which found no difference::

    PASS  rtl          7 of 7 items passed, 179 s
        note: not a full proof: 7 of 23225 compare points rest on 20000 random cycles (u_ingress.entry_valid[0], ...)

On the placed top, with the scan chains stitched and the placement buffers
in, 5 points rest on the random runs.

Flip-flops: 7,022 before, 7,019 after. Synthesized area: 53,714.9 um2
before, 53,750.0 um2 after. The placed top (the flow's placed report, before
timing repair) has a design area of 93,673 um2, no global-route overflow, hold
at -16.5 ps, and setup at -124.0 ps on one endpoint, the scan output
``scan_out[1]``. We did not take it further, so whether repair closes that
path with this synthesis is not known yet.

Not checked here: the top was not rebuilt past placement, so the routed top,
its timing and the whole sign-off run with this synthesis are still to come.
The ``mub_top:rtl`` row stays in the pending list until that run passes.
