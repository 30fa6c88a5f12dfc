// Power-up of mub_top with the APB slave holding a request that no master made
`timescale 1ps / 1ps

module apb_powerup_tb;

  localparam int CLK_PERIOD = 889;
  localparam int PCLK_PERIOD = 5000;
  localparam int RST_FALL = 1000;
  localparam int RST_RISE = 9000;
  localparam int PCLK_LATE = 100000;
  localparam int PRESET_LATE = 20000;
  localparam int PRESET_CYCLES = 5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WRITEBACKS = 12'h03C;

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

  mub_tb_apb_master u_master (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // clocks
  string sequence_name = "pclk_late";
  logic  pclk_running = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always begin
    wait (pclk_running);
    #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("error %0t ps: %s", $time, text);
  endtask

  // A completion that the master did not ask for
  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
      fail("apb_pready is 1 outside a transfer");
  end

  // Reset values of the register table. STATUS.IDLE is left out, since an
  // idle block sets it after reset.
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      12'h000: return 32'h4D55_4201;
      12'h018: return 32'h0000_0400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] read_mask(input logic [11:0] address);
    return address == 12'h008 ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF;
  endfunction

  task automatic check_registers();
    logic [31:0] value;
    logic slave_error;
    logic done;
    for (logic [11:0] address = REG_ID; address <= REG_WRITEBACKS; address += 4) begin
      u_master.transfer(1'b0, address, 32'h0, value, slave_error, done);
      $display("register %h reads %h", address, value);
      if (!done)
        fail($sformatf("read of %h did not complete", address));
      else if (slave_error !== 1'b0 || $isunknown(value))
        fail($sformatf("read of %h: pslverr %b data %h", address, slave_error, value));
      else if ((value & read_mask(address)) !== (reset_value(address) & read_mask(address)))
        fail($sformatf("register %h reads %h after both resets, its reset value is %h", address, value,
                       reset_value(address)));
    end
  endtask

  // stimulus
  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    if (sequence_name != "pclk_late" && sequence_name != "preset_late") begin
      $display("unknown sequence %s", sequence_name);
      $display("FAIL");
      $finish;
    end
    $display("sequence %s", sequence_name);

    // The power-up state is deposited at time 0, and the pins follow 1 ps
    // later so that the flops with an asynchronous reset see its edge.
    #1;
    {upd_valid, upd_data} = '0;
    {dma_in_valid, dma_in_data} = '0;
    {m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid, m_axi_arready} = '0;
    {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid} = '0;
    {scan_en, scan_mode, scan_in} = '0;
    rst_n = 1'b1;
    if (sequence_name == "pclk_late") begin
      presetn = 1'b0;
    end else begin
      presetn = 1'b1;
      pclk_running = 1'b1;
    end

    #(RST_FALL - 1);
    rst_n = 1'b0;
    #(RST_RISE - RST_FALL);
    rst_n = 1'b1;

    if (sequence_name == "pclk_late") begin
      #(PCLK_LATE);
      pclk_running = 1'b1;
    end else begin
      #(PRESET_LATE);
      presetn = 1'b0;
    end
    repeat (PRESET_CYCLES) @(posedge pclk);
    #1000;
    presetn = 1'b1;
    $display("presetn released at %0t ps", $time);

    repeat (10) @(posedge pclk);
    check_registers();
    if (apb_irq !== 1'b0)
      fail($sformatf("apb_irq is %b after both resets", apb_irq));
    if (upd_ready !== 1'b1)
      fail($sformatf("upd_ready is %b after both resets with nothing to do", upd_ready));

    $display("errors %0d", errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
