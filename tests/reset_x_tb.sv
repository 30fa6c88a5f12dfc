// Four-state reset check of mub_top: no control output is X or Z after reset
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 889;
  localparam int PCLK_PERIOD = 5000;
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int RUN_CYCLES = 80;

  // edges after rst_n is first sampled low (k) and high again (j), from the
  // reset table of the interface specification
  localparam int STOP_EDGES = 4;
  localparam int RELEASE_EDGES = 4;
  localparam int PRESET_EDGES = 2;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         upd_valid;
  logic         upd_ready;
  logic [63:0]  upd_data;
  logic         dma_in_valid;
  logic [287:0] dma_in_data;
  logic         dma_out_valid;
  logic [287:0] dma_out_data;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  mub_top dut (.*);

  // Order of the resets: pclk_first resets the pclk side first, pclk_late
  // starts pclk only after rst_n is released, and preset_late asserts
  // presetn only after rst_n is released
  localparam int PCLK_START = 1300;
  localparam int PCLK_LATE = 40000;
  localparam int PRESET_LATE = 20000;

  string sequence_name = "pclk_first";
  logic  pclk_running = 1'b0;

  // clocks, pclk out of phase with clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  always begin
    wait (pclk_running);
    #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // control outputs on clk
  logic [5:0] clk_controls;

  assign clk_controls = {upd_ready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready};

  string clk_names [6] = '{"upd_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_arvalid", "m_axi_bready",
                           "m_axi_rready"};

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("error %0t ps: %s", $time, text);
  endtask

  // Edge counters. The counts start at the first edge that samples the
  // reset low and at the first edge that samples it high again.
  int clk_edge = 0;
  int k_edge = -1;
  int j_edge = -1;
  int dma_known_edge = -1;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (rst_n === 1'b0 && k_edge < 0)
      k_edge <= clk_edge;
    if (rst_n === 1'b1 && k_edge >= 0 && j_edge < 0)
      j_edge <= clk_edge;
    if (dma_in_valid !== 1'bx && dma_known_edge < 0)
      dma_known_edge <= clk_edge;
  end

  int pclk_edge = 0;
  int m_edge = -1;
  int apb_known_edge = -1;

  always @(posedge pclk) begin
    pclk_edge <= pclk_edge + 1;
    if (presetn === 1'b0 && m_edge < 0)
      m_edge <= pclk_edge;
  end

  // clk controls: 0 from k + 5 while in reset, known from then on
  always @(negedge clk) begin
    if (k_edge >= 0 && clk_edge > k_edge + STOP_EDGES) begin
      for (int i = 0; i < 6; i++) begin
        if (clk_controls[5 - i] !== 1'b0 && clk_controls[5 - i] !== 1'b1)
          fail($sformatf("%s is %b at clk edge k + %0d", clk_names[i], clk_controls[5 - i], clk_edge - k_edge));
        else if ((j_edge < 0 || clk_edge <= j_edge + RELEASE_EDGES) && clk_controls[5 - i] !== 1'b0)
          fail($sformatf("%s is 1 in reset at clk edge k + %0d", clk_names[i], clk_edge - k_edge));
      end
    end
  end

  // bus valid: known two edges after dma_in_valid is known
  always @(negedge clk) begin
    if (dma_known_edge >= 0 && clk_edge >= dma_known_edge + 2 && $isunknown(dma_out_valid))
      fail($sformatf("dma_out_valid is %b %0d edges after dma_in_valid became known", dma_out_valid,
                     clk_edge - dma_known_edge));
  end

  // APB handshake outputs: known from presetn's reset edge m + 2
  always @(negedge pclk) begin
    if (m_edge >= 0 && pclk_edge > m_edge + PRESET_EDGES) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b at pclk edge m + %0d", apb_pready, pclk_edge - m_edge));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b at pclk edge m + %0d", apb_pslverr, pclk_edge - m_edge));
    end
  end

  // The interrupt level comes from the clk registers through two pclk flops,
  // so it must be known two pclk edges after the clk domain leaves reset.
  always @(posedge pclk) begin
    if (j_edge >= 0 && clk_edge > j_edge + RELEASE_EDGES && apb_known_edge < 0)
      apb_known_edge <= pclk_edge;
  end

  always @(negedge pclk) begin
    if (apb_known_edge >= 0 && pclk_edge > apb_known_edge + PRESET_EDGES && $isunknown(apb_irq))
      fail($sformatf("apb_irq is %b %0d pclk edges after the clk domain left reset", apb_irq,
                     pclk_edge - apb_known_edge));
  end

  // stimulus
  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    if (sequence_name != "pclk_first" && sequence_name != "pclk_late" && sequence_name != "preset_late") begin
      $display("unknown sequence %s", sequence_name);
      $display("FAIL");
      $finish;
    end
    $display("sequence %s", sequence_name);

    {rst_n, presetn, scan_en, scan_mode, scan_in} = 'x;
    {upd_valid, upd_data} = 'x;
    {dma_in_valid, dma_in_data} = 'x;
    {m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid, m_axi_arready} = 'x;
    {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;

    // With presetn high from power-up the APB master is running, so its bus is idle.
    if (sequence_name == "preset_late") begin
      presetn = 1'b1;
      {apb_psel, apb_penable} = '0;
    end
    if (sequence_name != "pclk_late") begin
      #(PCLK_START);
      pclk_running = 1'b1;
    end
  end

  initial begin
    // every input X for a while, then both resets at their minimum length
    repeat (6) @(posedge clk);
    #100;
    $display("before reset: upd_ready %b awvalid %b bready %b rready %b apb_pready %b dma_out_valid %b",
             upd_ready, m_axi_awvalid, m_axi_bready, m_axi_rready, apb_pready, dma_out_valid);
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // The AXI fabric is reset with rst_n, so its valids and readies fall
    // with it. Data, ids and responses stay X for the whole run.
    {m_axi_awready, m_axi_wready, m_axi_bvalid, m_axi_arready, m_axi_rvalid} = '0;

    // Icarus has no case on strings
    if (sequence_name == "pclk_first") begin
      @(posedge pclk);
      #100;
      presetn = 1'b0;
      {apb_psel, apb_penable} = '0;
      #(PRESET_CYCLES * PCLK_PERIOD);
    end else if (sequence_name == "pclk_late") begin
      #100;
      presetn = 1'b0;
      {apb_psel, apb_penable} = '0;
      wait (rst_n === 1'b1);
      #(PCLK_LATE);
      pclk_running = 1'b1;
      #(PRESET_CYCLES * PCLK_PERIOD + 100);
    end else begin
      wait (rst_n === 1'b1);
      #(PRESET_LATE);
      presetn = 1'b0;
      #(PRESET_CYCLES * PCLK_PERIOD);
    end
    presetn = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b0);
    #(RST_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    upd_valid = 1'b0;

    // The bus is known later than the reset, so its own rule is seen apart.
    repeat (5) @(posedge clk);
    #100;
    dma_in_valid = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    wait (presetn === 1'b1);
    repeat (20) @(posedge pclk);
    #100;

    $display("edges: rst_n k %0d j %0d, presetn m %0d, dma_in_valid known %0d, last clk %0d, pclk edges %0d",
             k_edge, j_edge, m_edge, dma_known_edge, clk_edge, pclk_edge);
    $display("outputs: upd_ready %b awvalid %b wvalid %b arvalid %b bready %b rready %b", upd_ready,
             m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready);
    $display("outputs: dma_out_valid %b apb_pready %b apb_pslverr %b apb_irq %b", dma_out_valid, apb_pready,
             apb_pslverr, apb_irq);
    if (k_edge < 0 || j_edge < 0 || m_edge < 0 || apb_known_edge < 0 || dma_known_edge < 0)
      fail("a reset or a check never started");

    // No record, response or access has come since the resets, so no
    // IRQ_STATUS bit can be set.
    if (apb_irq !== 1'b0)
      fail($sformatf("apb_irq is %b after both resets with nothing done", apb_irq));
    $display("errors %0d", errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
