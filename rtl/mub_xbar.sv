// Crossbar between the four partitions, the AXI engine and the eight page
// banks. Each partition's word requests are registered in its corridor, and
// each bank input register takes the requests of the bank's owner only, as
// told by mub_cache, so nothing here arbitrates. Reads come back through the
// bank output registers and are steered to their requester by a tag that
// travels with the read, which keeps a return correct across an owner change.
module mub_xbar (
  input  logic               clk,
  input  logic               rst,

  // NW word port, from and to the partition's mem_* pins
  input  logic               nw_mem_req,
  input  logic               nw_mem_we,
  input  logic [7:0]         nw_mem_addr,
  input  logic [127:0]       nw_mem_wdata,
  output logic               nw_mem_rvalid,
  output logic [127:0]       nw_mem_rdata,

  // NE word port
  input  logic               ne_mem_req,
  input  logic               ne_mem_we,
  input  logic [7:0]         ne_mem_addr,
  input  logic [127:0]       ne_mem_wdata,
  output logic               ne_mem_rvalid,
  output logic [127:0]       ne_mem_rdata,

  // SW word port
  input  logic               sw_mem_req,
  input  logic               sw_mem_we,
  input  logic [7:0]         sw_mem_addr,
  input  logic [127:0]       sw_mem_wdata,
  output logic               sw_mem_rvalid,
  output logic [127:0]       sw_mem_rdata,

  // SE word port
  input  logic               se_mem_req,
  input  logic               se_mem_we,
  input  logic [7:0]         se_mem_addr,
  input  logic [127:0]       se_mem_wdata,
  output logic               se_mem_rvalid,
  output logic [127:0]       se_mem_rdata,

  // AXI engine bank port
  input  logic               eng_req,
  input  logic               eng_we,
  input  logic [2:0]         eng_bank,
  input  logic [7:0]         eng_addr,
  input  logic [127:0]       eng_wdata,
  output logic               eng_rvalid,
  output logic [127:0]       eng_rdata,

  // Bank owners from mub_cache, one-hot per bank: bit 0 NW, 1 NE, 2 SW,
  // 3 SE, 4 engine, all zero for none
  input  logic [7:0][4:0]    bank_owner

);

  localparam int PARTS  = 4;
  localparam int OWNERS = 5;
  localparam int ENGINE = 4;
  localparam int BANKS  = 8;

  // Partition ports as arrays, 0 NW, 1 NE, 2 SW, 3 SE
  logic [PARTS-1:0]        in_req;
  logic [PARTS-1:0]        in_we;
  logic [PARTS-1:0][7:0]   in_addr;
  logic [PARTS-1:0][127:0] in_wdata;

  assign in_req   = {se_mem_req, sw_mem_req, ne_mem_req, nw_mem_req};
  assign in_we    = {se_mem_we, sw_mem_we, ne_mem_we, nw_mem_we};
  assign in_addr  = {se_mem_addr, sw_mem_addr, ne_mem_addr, nw_mem_addr};
  assign in_wdata = {se_mem_wdata, sw_mem_wdata, ne_mem_wdata, nw_mem_wdata};

  // Corridor interface registers (edge 1)
  logic [PARTS-1:0]        part_req_q;
  logic [PARTS-1:0]        part_we_q;
  logic [PARTS-1:0][7:0]   part_addr_q;
  logic [PARTS-1:0][127:0] part_wdata_q;

  always_ff @(posedge clk) begin
    if (rst)
      part_req_q <= '0;
    else
      part_req_q <= in_req;
  end

  always_ff @(posedge clk) begin
    part_we_q    <= in_we;
    part_addr_q  <= in_addr;
    part_wdata_q <= in_wdata;
  end

  // Bank slices: owner select, bank input register, macro, bank output
  // register. Read tags are one-hot over the owners like bank_owner.
  logic [127:0]      bank_out_q      [BANKS];
  logic [OWNERS-1:0] bank_out_dest_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [OWNERS-1:0] select;
    logic              req_d;
    logic              we_d;
    logic [7:0]        addr_d;
    logic [127:0]      wdata_d;

    assign select = {bank_owner[b][ENGINE] && (eng_bank == 3'(b)), bank_owner[b][PARTS-1:0]};

    assign req_d   = |(select & {eng_req, part_req_q});
    assign we_d    = |(select & {eng_we, part_we_q});
    assign addr_d  = ({8{select[0]}} & part_addr_q[0])
                   | ({8{select[1]}} & part_addr_q[1])
                   | ({8{select[2]}} & part_addr_q[2])
                   | ({8{select[3]}} & part_addr_q[3])
                   | ({8{select[ENGINE]}} & eng_addr);
    assign wdata_d = ({128{select[0]}} & part_wdata_q[0])
                   | ({128{select[1]}} & part_wdata_q[1])
                   | ({128{select[2]}} & part_wdata_q[2])
                   | ({128{select[3]}} & part_wdata_q[3])
                   | ({128{select[ENGINE]}} & eng_wdata);

    // Bank input register (edge 2)
    logic              req_q;
    logic              we_q;
    logic [7:0]        addr_q;
    logic [127:0]      wdata_q;
    logic [OWNERS-1:0] dest_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        req_q  <= 1'b0;
        dest_q <= '0;
      end else begin
        req_q  <= req_d;
        dest_q <= select & {eng_req & ~eng_we, part_req_q & ~part_we_q};
      end
    end

    always_ff @(posedge clk) begin
      we_q    <= we_d;
      addr_q  <= addr_d;
      wdata_q <= wdata_d;
    end

    // Macro (edge 3)
    logic [127:0]      rdata;
    logic [OWNERS-1:0] macro_dest_q;

    mub_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (req_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (rst)
        macro_dest_q <= '0;
      else
        macro_dest_q <= dest_q;
    end

    // Bank output register (edge 4)
    always_ff @(posedge clk) begin
      if (rst)
        bank_out_dest_q[b] <= '0;
      else
        bank_out_dest_q[b] <= macro_dest_q;
    end

    always_ff @(posedge clk) begin
      bank_out_q[b] <= rdata;
    end
  end

  // Return select and return registers (edge 5). The select is an AND-OR of
  // the eight bank output registers, so it can run along the spine as a chain.
  logic [OWNERS-1:0] ret_valid_q;
  logic [127:0]      ret_data_q [OWNERS];

  for (genvar o = 0; o < OWNERS; o++) begin : g_return
    logic [BANKS-1:0] select;
    logic             valid_d;
    logic [127:0]     data_d;

    for (genvar b = 0; b < BANKS; b++) begin : g_select
      assign select[b] = bank_out_dest_q[b][o];
    end

    always_comb begin
      data_d = '0;
      for (int b = 0; b < BANKS; b++)
        data_d = data_d | ({128{select[b]}} & bank_out_q[b]);
    end

    assign valid_d = |select;

    always_ff @(posedge clk) begin
      if (rst)
        ret_valid_q[o] <= 1'b0;
      else
        ret_valid_q[o] <= valid_d;
    end

    always_ff @(posedge clk) begin
      ret_data_q[o] <= data_d;
    end
  end

  assign nw_mem_rvalid = ret_valid_q[0];
  assign ne_mem_rvalid = ret_valid_q[1];
  assign sw_mem_rvalid = ret_valid_q[2];
  assign se_mem_rvalid = ret_valid_q[3];
  assign eng_rvalid    = ret_valid_q[ENGINE];

  assign nw_mem_rdata = ret_data_q[0];
  assign ne_mem_rdata = ret_data_q[1];
  assign sw_mem_rdata = ret_data_q[2];
  assign se_mem_rdata = ret_data_q[3];
  assign eng_rdata    = ret_data_q[ENGINE];

`ifndef SYNTHESIS
  // Ownership checks
  // The bank input register uses the owner seen before the edge, so an owner
  // change is safe only if no request of the old owner is still on its way,
  // in the corridor register or on the partition's mem_req pin.
  logic [OWNERS-1:0] owner      [BANKS];
  logic [OWNERS-1:0] owner_prev [BANKS];
  logic [3:0]        owned_count [OWNERS];
  logic              checks_on;

  // Checks start after the first reset, since the state before it is
  // arbitrary. The flag is for simulation only.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // A reset counts once it has lasted six edges, because the five stages of
  // the reset pipeline can hold at most five random ones at power-up.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd6)
      reset_seen <= 1'b1;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_owner
    assign owner[b] = bank_owner[b];
  end

  always @* begin
    for (int o = 0; o < OWNERS; o++) begin
      owned_count[o] = 4'd0;
      for (int b = 0; b < BANKS; b++)
        owned_count[o] = owned_count[o] + {3'd0, owner[b][o]};
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      owner_prev[b] <= owner[b];
    checks_on <= !rst && reset_seen;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen && checks_on) begin
      for (int b = 0; b < BANKS; b++) begin
        if (owner[b] != owner_prev[b]) begin
          for (int p = 0; p < PARTS; p++) begin
            if (owner_prev[b][p])
              assert (!part_req_q[p] && !in_req[p])
                else $error("bank %0d left partition %0d with a request in flight", b, p);
          end
          if (owner_prev[b][ENGINE])
            assert (!(eng_req && eng_bank == 3'(b)))
              else $error("bank %0d left the engine with a request in flight", b);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int b = 0; b < BANKS; b++)
        assert ($countones(owner[b]) <= 1)
          else $error("bank %0d has more than one owner", b);
      for (int p = 0; p < PARTS; p++) begin
        assert (owned_count[p] <= 4'd1)
          else $error("partition %0d owns %0d banks", p, owned_count[p]);
        if (part_req_q[p])
          assert (owned_count[p] == 4'd1)
            else $error("partition %0d request with no bank", p);
      end
      assert (owned_count[ENGINE] <= 4'd2)
        else $error("engine owns %0d banks", owned_count[ENGINE]);
      if (eng_req)
        assert (owner[eng_bank][ENGINE])
          else $error("engine request to bank %0d, which it does not own", eng_bank);
    end
  end
`endif

endmodule
