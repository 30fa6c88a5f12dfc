// Register block in the clk domain: map, counters, status and interrupt.
//
// Accesses come from the APB crossing as one-cycle strobes with address and
// data held stable by the pclk side. Event pulses and status levels from the
// units are registered once on entry, which puts the same lag on every event,
// so PERR_INDEX captured with a parity error counts exactly the records kept
// ahead of it.
module mub_regs (
  input  logic        clk,
  input  logic        rst,

  // access from the APB crossing
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  output logic        read_error,

  // ingress
  input  logic        record_kept,
  input  logic        parity_event,
  input  logic        parity_error,
  input  logic [63:0] parity_record,
  input  logic        ingress_empty,
  output logic        parity_clear,

  // flush
  output logic        flush_start,
  input  logic        flush_busy,
  input  logic        flush_done,

  // cache and AXI engine
  input  logic        cache_hit,
  input  logic        pages_dirty,
  input  logic        fetch_issued,
  input  logic        writeback_issued,
  input  logic        bursts_idle,
  input  logic        axi_error,
  input  logic [17:0] axi_error_segment,
  input  logic [1:0]  axi_error_response,
  input  logic        axi_error_write,
  output logic [27:0] map_base,

  // partitions
  input  logic [3:0]  batch_closed,
  input  logic [3:0]  partition_idle,
  output logic [15:0] timeout,

  output logic        irq
);

  localparam logic [31:0] BLOCK_ID      = 32'h4D55_4201;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0400;

  // register offsets, in words
  localparam logic [9:0] ID_INDEX           = 10'h000;
  localparam logic [9:0] CMD_INDEX          = 10'h001;
  localparam logic [9:0] STATUS_INDEX       = 10'h002;
  localparam logic [9:0] IRQ_STATUS_INDEX   = 10'h003;
  localparam logic [9:0] MAP_BASE_LO_INDEX  = 10'h004;
  localparam logic [9:0] MAP_BASE_HI_INDEX  = 10'h005;
  localparam logic [9:0] TIMEOUT_INDEX      = 10'h006;
  localparam logic [9:0] PERR_DATA_LO_INDEX = 10'h007;
  localparam logic [9:0] PERR_DATA_HI_INDEX = 10'h008;
  localparam logic [9:0] PERR_INDEX_INDEX   = 10'h009;
  localparam logic [9:0] AXI_ERR_INFO_INDEX = 10'h00A;
  localparam logic [9:0] UPDATES_INDEX      = 10'h00B;
  localparam logic [9:0] BATCHES_INDEX      = 10'h00C;
  localparam logic [9:0] HITS_INDEX         = 10'h00D;
  localparam logic [9:0] MISSES_INDEX       = 10'h00E;
  localparam logic [9:0] WRITEBACKS_INDEX   = 10'h00F;

  // event and status registers
  logic       kept_q;
  logic       parity_event_q;
  logic       hit_q;
  logic       fetch_q;
  logic       writeback_q;
  logic       flush_done_q;
  logic [3:0] batch_q;
  logic       parity_error_q;
  logic       flush_busy_q;
  logic       axi_error_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_q         <= 1'b0;
      parity_event_q <= 1'b0;
      hit_q          <= 1'b0;
      fetch_q        <= 1'b0;
      writeback_q    <= 1'b0;
      flush_done_q   <= 1'b0;
      batch_q        <= '0;
      parity_error_q <= 1'b0;
      flush_busy_q   <= 1'b0;
      axi_error_q    <= 1'b0;
      idle_q         <= 1'b0;
    end else begin
      kept_q         <= record_kept;
      parity_event_q <= parity_event;
      hit_q          <= cache_hit;
      fetch_q        <= fetch_issued;
      writeback_q    <= writeback_issued;
      flush_done_q   <= flush_done;
      batch_q        <= batch_closed;
      parity_error_q <= parity_error;
      flush_busy_q   <= flush_busy;
      axi_error_q    <= axi_error;
      idle_q         <= ingress_empty & (&partition_idle) & ~pages_dirty & bursts_idle;
    end
  end

  // write strobes
  logic write;

  assign write = access & access_write;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      map_base <= '0;
      timeout  <= TIMEOUT_RESET;
    end else if (write) begin
      if (access_index == MAP_BASE_LO_INDEX)
        map_base[19:0] <= access_wdata[31:12];
      if (access_index == MAP_BASE_HI_INDEX)
        map_base[27:20] <= access_wdata[7:0];
      if (access_index == TIMEOUT_INDEX)
        timeout <= access_wdata[15:0];
    end
  end

  // commands and interrupt status
  logic flush_done_flag;
  logic axi_error_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start     <= 1'b0;
      parity_clear    <= 1'b0;
      flush_done_flag <= 1'b0;
      axi_error_flag  <= 1'b0;
      irq             <= 1'b0;
    end else begin
      flush_start  <= write & (access_index == CMD_INDEX) & access_wdata[0];
      parity_clear <= write & (access_index == IRQ_STATUS_INDEX) & access_wdata[0];
      if (flush_done_q)
        flush_done_flag <= 1'b1;
      else if (write & (access_index == IRQ_STATUS_INDEX) & access_wdata[2])
        flush_done_flag <= 1'b0;
      if (axi_error_q)
        axi_error_flag <= 1'b1;
      irq <= parity_error_q | axi_error_flag | flush_done_flag;
    end
  end

  // Counters. Each runs as four bytes. Registered flags tell when the low
  // byte is within four of wrapping and when an upper byte is all ones, so
  // the carry into every byte is a few gates from registers and no long
  // carry chain forms.
  localparam int COUNTERS = 5;

  logic [2:0]                batch_sum;
  logic [COUNTERS-1:0][2:0]  count_amount;
  logic [COUNTERS-1:0][31:0] count_value;

  assign batch_sum = 3'(batch_q[0]) + 3'(batch_q[1]) + 3'(batch_q[2]) + 3'(batch_q[3]);

  assign count_amount[0] = 3'(kept_q);
  assign count_amount[1] = batch_sum;
  assign count_amount[2] = 3'(hit_q);
  assign count_amount[3] = 3'(fetch_q);
  assign count_amount[4] = 3'(writeback_q);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [3:0][7:0] count_byte;
    logic [3:0][7:0] byte_next;
    logic [3:1]      carry;
    logic            low_top;
    logic [2:1]      byte_full;

    assign count_byte = count_value[c];
    assign carry[1]   = low_top & (({1'b0, count_byte[0][1:0]} + count_amount[c]) > 3'd3);
    assign carry[2]   = carry[1] & byte_full[1];
    assign carry[3]   = carry[2] & byte_full[2];

    assign byte_next[0] = count_byte[0] + 8'(count_amount[c]);

    for (genvar k = 1; k < 4; k++) begin : g_byte
      assign byte_next[k] = count_byte[k] + 8'(carry[k]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_value[c] <= '0;
        low_top        <= 1'b0;
        byte_full      <= '0;
      end else begin
        count_value[c] <= byte_next;
        low_top        <= &byte_next[0][7:2];
        byte_full[1]   <= &byte_next[1];
        byte_full[2]   <= &byte_next[2];
      end
    end
  end

  logic [31:0] updates;
  logic [31:0] batches;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] writebacks;

  assign updates    = count_value[0];
  assign batches    = count_value[1];
  assign hits       = count_value[2];
  assign misses     = count_value[3];
  assign writebacks = count_value[4];

  // sequence number of a bad record
  logic [31:0] parity_index;

  always_ff @(posedge clk) begin
    if (rst)
      parity_index <= '0;
    else if (parity_event_q)
      parity_index <= updates;
  end

  // read mux
  always_comb begin
    read_error = 1'b0;
    case (access_index)
      ID_INDEX:           read_data = BLOCK_ID;
      CMD_INDEX:          read_data = '0;
      STATUS_INDEX:       read_data = {28'd0, idle_q, axi_error_flag, parity_error_q, flush_busy_q};
      IRQ_STATUS_INDEX:   read_data = {29'd0, flush_done_flag, axi_error_flag, parity_error_q};
      MAP_BASE_LO_INDEX:  read_data = {map_base[19:0], 12'd0};
      MAP_BASE_HI_INDEX:  read_data = {24'd0, map_base[27:20]};
      TIMEOUT_INDEX:      read_data = {16'd0, timeout};
      PERR_DATA_LO_INDEX: read_data = parity_record[31:0];
      PERR_DATA_HI_INDEX: read_data = parity_record[63:32];
      PERR_INDEX_INDEX:   read_data = parity_index;
      AXI_ERR_INFO_INDEX: read_data = {11'd0, axi_error_write, axi_error_response, axi_error_segment} & {32{axi_error_flag}};
      UPDATES_INDEX:      read_data = updates;
      BATCHES_INDEX:      read_data = batches;
      HITS_INDEX:         read_data = hits;
      MISSES_INDEX:       read_data = misses;
      WRITEBACKS_INDEX:   read_data = writebacks;
      default: begin
        read_data  = '0;
        read_error = 1'b1;
      end
    endcase
  end

endmodule
