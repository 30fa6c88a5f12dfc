Hand-off reports of release 1.0
===============================

``make handoff``, inside the ``make signoff`` of release 1.0 (commit
``a228971``, ``runs/release-1.0.rst``), read the sign-off runs of both levels
and wrote ``build/handoff``. Below is its ``summary.rpt`` as written: worst
flat slack per path group in func and shift at SS, TT and FF, the partition
boundary per placement against the partition's port budget, and insertion
delay and skew per sink group at SS and FF. The per-path reports
(``timing/flat_MODE_CORNER.rpt`` with its ``.setup.paths.rpt`` and
``.hold.paths.rpt``) and the clock reports stay in the hand-off folder.

::

    setup: worst slack by path group (ps), MISS where negative
      group              func SS        func TT        func FF       shift SS       shift TT       shift FF
      part_nw               88.6          281.8          384.5         9199.6         9392.8         9495.5
      part_ne               88.6          281.8          384.5         9199.6         9392.8         9495.5
      part_sw               88.6          281.8          384.5         9199.6         9392.8         9495.5
      part_se               88.6          281.8          384.5         9199.6         9392.8         9495.5
      part_to_spine        253.7          394.8          473.3         9364.7         9505.8         9584.3
      spine_to_part        164.2          329.7          425.2         9275.2         9440.7         9536.2
      spine                 15.6          227.8          344.5          171.8          399.3          515.1
      ports                  4.2          101.6          147.9          524.3          607.2          652.5
      clk                  280.5          407.1          488.0         9391.5         9518.1         9599.0
    
    hold: worst slack by path group (ps), MISS where negative
      group              func SS        func TT        func FF       shift SS       shift TT       shift FF
      part_nw               29.2           15.4            6.3           29.2           15.4            6.3
      part_ne               29.2           15.4            6.3           29.2           15.4            6.3
      part_sw               29.2           15.4            6.3           29.2           15.4            6.3
      part_se               29.2           15.4            6.3           29.2           15.4            6.3
      part_to_spine         46.3           28.3           13.8           46.3           28.3           13.8
      spine_to_part        106.6           57.8           18.7          106.6           57.8           18.7
      spine                 18.3           12.0            5.3           18.3           12.0            5.3
      ports                 30.2           14.8            7.2           30.2           14.8            7.2
      clk                  415.7          313.4          252.8          415.7          313.4          252.8
    
    partition boundary in func, worst path per placement (ps): outside delay against the partition's port budget
      corner place check dir    slack  outside    budget   margin  port
      SS     nw    setup in     322.6    289.0   20..400    111.0  mem_rdata[8]
      SS     nw    setup out    316.4    222.0  -25..400    178.0  pg_req
      SS     nw    hold  in     131.9     34.7   20..400     14.7  in_valid
      SS     nw    hold  out     46.3    -38.9  -25..400    -13.9  mem_wdata[100]  MISS
      SS     ne    setup in     172.8    439.8   20..400    -39.8  mem_rdata[121]  MISS
      SS     ne    setup out    470.5    187.7  -25..400    212.3  mem_req
      SS     ne    hold  in     158.7     55.0   20..400     35.0  in_data[6]
      SS     ne    hold  out     47.5    -36.7  -25..400    -11.7  pg_seg[13]  MISS
      SS     sw    setup in     257.2    358.7   20..400     41.3  pg_gnt
      SS     sw    setup out    253.7    306.3  -25..400     93.7  pg_req
      SS     sw    hold  in     106.6     11.8   20..400     -8.2  in_valid  MISS
      SS     sw    hold  out     99.4      0.7  -25..400     25.7  mem_wdata[100]
      SS     se    setup in     164.2    394.7   20..400      5.3  mem_rdata[116]
      SS     se    setup out    321.7    275.7  -25..400    124.3  mem_wdata[99]
      SS     se    hold  in     121.4     26.5   20..400      6.5  in_valid
      SS     se    hold  out    106.0      7.5  -25..400     32.5  pg_seg[14]
      FF     nw    setup in     558.2    171.6   20..400    228.4  mem_rdata[8]
      FF     nw    setup out    535.7    146.3  -25..400    253.7  pg_req
      FF     nw    hold  in      63.2     23.7   20..400      3.7  cfg_timeout[5]
      FF     nw    hold  out     17.5    -24.0  -25..400      1.0  mem_wdata[88]
      FF     ne    setup in     436.3    274.7   20..400    125.3  mem_rdata[89]
      FF     ne    setup out    653.1    103.9  -25..400    296.1  mem_req
      FF     ne    hold  in      58.9     24.9   20..400      4.9  cfg_timeout[15]
      FF     ne    hold  out     13.8    -26.8  -25..400     -1.8  pg_seg[2]  MISS
      FF     sw    setup in     520.6    206.7   20..400    193.3  pg_gnt
      FF     sw    setup out    473.3    209.3  -25..400    190.7  pg_req
      FF     sw    hold  in      31.0     -5.0   20..400    -25.0  in_data[16]  MISS
      FF     sw    hold  out     65.3     17.4  -25..400     42.4  mem_wdata[112]
      FF     se    setup in     425.2    272.2   20..400    127.8  mem_rdata[116]
      FF     se    setup out    517.5    218.1  -25..400    181.9  mem_wdata[125]
      FF     se    hold  in      18.7    -11.8   20..400    -31.8  cfg_timeout[7]  MISS
      FF     se    hold  out     64.3     23.8  -25..400     48.8  in_credit
    
    clock insertion delay (min, max, mean) and skew per sink group (ps)
      group                   SS sinks     min     max    mean    skew  FF sinks     min     max    mean    skew
      u_part_nw flops             5200   473.7   502.1   487.1    28.4      5200   312.9   341.1   325.9    28.3
      u_part_nw SRAMs                8   494.8   498.8   497.5     3.9         8   332.3   336.6   335.0     4.3
      u_part_ne flops             5200   475.7   504.1   489.0    28.4      5200   312.4   340.6   325.4    28.3
      u_part_ne SRAMs                8   496.8   500.7   499.5     3.9         8   331.9   336.2   334.5     4.3
      u_part_sw flops             5200   488.3   516.7   501.7    28.4      5200   333.7   361.9   346.7    28.3
      u_part_sw SRAMs                8   509.4   513.3   512.1     3.9         8   353.2   357.5   355.8     4.3
      u_part_se flops             5200   495.7   524.1   509.0    28.4      5200   337.7   365.9   350.7    28.3
      u_part_se SRAMs                8   516.8   520.7   519.4     3.9         8   357.2   361.5   359.8     4.3
      bank SRAMs                     8   478.1   516.8   499.0    38.7         8   325.2   338.7   333.7    13.5
      corridor registers          1504   463.2   518.1   497.2    54.9      1504   314.4   354.7   327.9    40.3
      bus stage 1                  289   474.9   503.4   495.1    28.5       289   324.0   333.5   329.7     9.5
      bus stage 2                  289   488.4   498.3   494.2    10.0       289   328.0   337.3   333.4     9.3
      other spine flops           4853   459.8   518.7   492.6    58.9      4853   310.1   355.3   325.1    45.3
      pclk flops                    86   119.2   125.9   122.8     6.7        86    75.0    81.8    79.0     6.9
      clk port registers          1070   474.9   516.0   496.7    41.1      1070   318.9   337.3   330.3    18.3
      pclk port registers           79   119.3   125.9   122.9     6.6        79    75.1    81.8    79.2     6.8
      SS: clk insertion max 524.1 ps at u_part_se/u_merge.rdata_q[111]$_DFF_P_, at most 595
      SS: clk skew across both levels 64.3 ps, u_xbar/bank_out_q[2][90]$_DFF_P_ to u_part_se/u_merge.rdata_q[111]$_DFF_P_, at most 100
      SS: pclk insertion max 125.9 ps at u_apb/u_irq_sync/stage1$_DFF_P_, at most 595
      SS: bars met
      FF: clk insertion max 365.9 ps at u_part_se/u_merge.rdata_q[111]$_DFF_P_, at most 595
      FF: clk skew across both levels 55.9 ps, u_xbar/bank_out_q[0][68]$_DFF_P_ to u_part_se/u_merge.rdata_q[111]$_DFF_P_, at most 100
      FF: pclk insertion max 81.8 ps at u_apb/apb_prdata[17]$_SDFFE_PP0P_, at most 595
      FF: bars met
