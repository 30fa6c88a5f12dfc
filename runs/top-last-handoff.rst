Hand-off reports of run top-last
================================

``make handoff HANDOFF_PART_COMMIT=a8e5b29 HANDOFF_TOP_COMMIT=bf69d3b`` on
the sign-off runs of ``part-outline`` and ``top-last`` wrote the views of
both levels, the flat timing reports per mode and corner, the clock reports
at SS and FF and a manifest of 58 files into ``build/handoff``. The
assembled GDS holds every cell of the partition's GDS with the same shapes.
Below is its ``summary.rpt`` as written. The clock reports miss their bars,
since skew across both levels is 166.1 ps at SS and 132.8 ps at FF.

The partition boundary table compares the outside delay that each placement
gives a partition port with the partition's own port budget (20 to 400 ps
in, -25 to 400 ps out). Flat timing passes on every boundary path, but the
budget is not held in all four placements. Inputs get less outside delay
than the 20 ps that the budget assumes for hold, down to -28.6 ps at FF on
NE's ``rst_n``, and SW's ``pg_rel`` output needs 427.6 ps at SS against
400. On this tree the partitions' flops are clocked 23 to 50 ps later on
average than the corridor registers that face them (469.3 to 495.8 ps
against 446.1 ps at SS), which shifts every outside delay.
The budgets are therefore not shown to hold, and this stays open with the
clock tree.

::

    setup: worst slack by path group (ps), MISS where negative
      group              func SS        func TT        func FF       shift SS       shift TT       shift FF
      part_nw              117.5          290.1          382.2         9228.5         9401.1         9493.2
      part_ne              117.5          290.1          382.2         9228.5         9401.1         9493.2
      part_sw              117.5          290.1          382.2         9228.5         9401.1         9493.2
      part_se              117.5          290.1          382.2         9228.5         9401.1         9493.2
      part_to_spine        208.6          388.1          474.0         9319.6         9499.1         9585.0
      spine_to_part        222.7          368.7          453.8         9333.7         9479.7         9564.8
      spine                 33.0          209.6          314.8          157.0          386.6          510.7
      ports                -11.0 MISS      91.5          141.7          548.7          639.6          693.3
      clk                  231.2          365.6          449.4         9342.2         9476.6         9560.4
    
    hold: worst slack by path group (ps), MISS where negative
      group              func SS        func TT        func FF       shift SS       shift TT       shift FF
      part_nw               28.2           15.5            6.5           28.2           15.5            6.5
      part_ne               28.0           15.2            6.5           28.0           15.2            6.5
      part_sw               28.2           15.5            6.5           28.2           15.5            6.5
      part_se               28.0           15.2            6.5           28.0           15.2            6.5
      part_to_spine         82.1           45.8           19.7           82.1           45.8           19.7
      spine_to_part         80.0           31.9            4.3           80.0           31.9            4.3
      spine                 16.2           13.8            4.8           16.2           13.8            4.8
      ports                 28.8           12.7            6.1           28.8           12.7            6.1
      clk                  450.7          347.9          284.9          450.7          347.9          284.9
    
    partition boundary in func, worst path per placement (ps): outside delay against the partition's port budget
      corner place check dir    slack  outside    budget   margin  port
      SS     nw    setup in     343.1    261.0   20..400    139.0  mem_rdata[4]
      SS     nw    setup out    279.5    367.5  -25..400     32.5  pg_req
      SS     nw    hold  in      80.4     -5.8   20..400    -25.8  in_valid  MISS
      SS     nw    hold  out     88.5      6.1  -25..400     31.1  mem_wdata[106]
      SS     ne    setup in     222.7    340.8   20..400     59.2  mem_rdata[91]
      SS     ne    setup out    397.1    206.7  -25..400    193.3  mem_wdata[54]
      SS     ne    hold  in      84.6    -13.9   20..400    -33.9  rst_n  MISS
      SS     ne    hold  out     82.3     -8.4  -25..400     16.6  mem_addr[2]
      SS     sw    setup in     370.7    245.4   20..400    154.6  mem_rdata[8]
      SS     sw    setup out    208.6    427.6  -25..400    -27.6  pg_rel  MISS
      SS     sw    hold  in      80.0      1.4   20..400    -18.6  in_valid  MISS
      SS     sw    hold  out     96.9      5.0  -25..400     30.0  mem_wdata[108]
      SS     se    setup in     257.1    306.6   20..400     93.4  mem_rdata[118]
      SS     se    setup out    284.7    345.5  -25..400     54.5  mem_wdata[112]
      SS     se    hold  in      84.4      2.5   20..400    -17.5  in_data[31]  MISS
      SS     se    hold  out    100.5      9.8  -25..400     34.8  in_credit
      FF     nw    setup in     557.5    166.3   20..400    233.7  mem_rdata[4]
      FF     nw    setup out    499.4    255.1  -25..400    144.9  pg_req
      FF     nw    hold  in       9.0    -15.0   20..400    -35.0  in_data[31]  MISS
      FF     nw    hold  out     32.3     -6.1  -25..400     18.9  mem_wdata[90]
      FF     ne    setup in     453.8    239.6   20..400    160.4  mem_rdata[91]
      FF     ne    setup out    581.1    160.0  -25..400    240.0  mem_wdata[96]
      FF     ne    hold  in       4.7    -28.6   20..400    -48.6  rst_n  MISS
      FF     ne    hold  out     23.6    -10.0  -25..400     15.0  mem_addr[2]
      FF     sw    setup in     608.8    110.2   20..400    289.8  pg_gnt
      FF     sw    setup out    474.0    280.6  -25..400    119.4  pg_req
      FF     sw    hold  in       4.3    -21.0   20..400    -41.0  in_data[0]  MISS
      FF     sw    hold  out     19.7    -29.7  -25..400     -4.7  mem_wdata[39]  MISS
      FF     se    setup in     488.1    211.3   20..400    188.7  mem_rdata[118]
      FF     se    setup out    505.3    238.1  -25..400    161.9  mem_wdata[115]
      FF     se    hold  in       6.9    -18.2   20..400    -38.2  in_data[31]  MISS
      FF     se    hold  out     35.4     -1.2  -25..400     23.8  in_credit
    
    clock insertion delay (min, max, mean) and skew per sink group (ps)
      group                   SS sinks     min     max    mean    skew  FF sinks     min     max    mean    skew
      u_part_nw flops             5200   477.0   504.7   491.1    27.7      5200   329.4   354.6   342.8    25.2
      u_part_nw SRAMs                8   497.0   503.7   501.0     6.7         8   347.6   354.3   352.1     6.7
      u_part_ne flops             5200   457.8   485.5   471.9    27.7      5200   317.1   342.3   330.6    25.2
      u_part_ne SRAMs                8   477.8   484.5   481.8     6.7         8   335.3   342.1   339.8     6.7
      u_part_sw flops             5200   481.7   509.4   495.8    27.7      5200   333.3   358.5   346.7    25.2
      u_part_sw SRAMs                8   501.7   508.4   505.7     6.7         8   351.5   358.2   355.9     6.7
      u_part_se flops             5200   455.2   482.9   469.3    27.7      5200   314.9   340.1   328.4    25.2
      u_part_se SRAMs                8   475.2   481.9   479.2     6.7         8   333.2   339.9   337.6     6.7
      bank SRAMs                     8   428.6   474.7   452.5    46.1         8   295.5   336.3   316.4    40.8
      corridor registers          1504   407.1   545.7   446.1   138.6      1504   282.3   398.6   312.0   116.2
      bus stage 1                  289   437.7   483.9   443.5    46.2       289   290.4   331.0   295.7    40.6
      bus stage 2                  289   414.0   450.4   444.9    36.4       289   283.0   296.0   290.6    13.0
      other spine flops           4853   398.9   565.0   438.1   166.1      4853   269.6   402.4   305.3   132.8
      pclk flops                    84   112.3   116.7   115.1     4.4        84    70.4    75.1    73.3     4.7
      clk port registers          1072   409.4   483.9   438.0    74.5      1072   282.6   332.1   296.5    49.5
      pclk port registers           79   112.3   116.7   115.1     4.3        79    70.4    75.1    73.3     4.6
      SS: clk insertion max 565.0 ps at u_xbar/bank_out_q[2][106]$_DFF_P_, at most 595
      SS: clk skew across both levels 166.1 ps, u_xbar/g_bank[6].wdata_q[27]$_DFF_P_ to u_xbar/bank_out_q[2][106]$_DFF_P_, at most 100
      SS: pclk insertion max 116.7 ps at u_apb/u_acknowledge_sync/stage1$_DFF_P_, at most 595
      SS: bars MISSED
      FF: clk insertion max 402.4 ps at u_xbar/bank_out_q[2][106]$_DFF_P_, at most 595
      FF: clk skew across both levels 132.8 ps, u_xbar/g_bank[6].wdata_q[27]$_DFF_P_ to u_xbar/bank_out_q[2][106]$_DFF_P_, at most 100
      FF: pclk insertion max 75.1 ps at u_apb/u_acknowledge_sync/stage1$_DFF_P_, at most 595
      FF: bars MISSED
