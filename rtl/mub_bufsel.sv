// Record buffers and their role rotation.
//
// Four buffers of 512 records, each two 256x64 SRAMs (record address bit 8
// picks the SRAM), rotate among fill, sort source, sort destination and merge.
// Each buffer serves one role at a time, so its SRAMs see at most one access a
// cycle. Requests are steered by role into registers at the SRAM pins, and read
// data is registered at the SRAM pins before it is steered back, because the
// SRAM's clock-to-output leaves no room for logic on either side.
module mub_bufsel (
  input  logic        clk,
  input  logic        reset,

  // role commands
  input  logic        fill_open,
  input  logic        sort_start,
  input  logic        sort_swap,
  input  logic        merge_start,
  input  logic        merge_free,
  output logic        buffer_free,

  // fill
  input  logic        fill_write,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,

  // sort source and destination
  input  logic        sort_read,
  input  logic [8:0]  sort_read_addr,
  output logic [63:0] sort_read_data,
  input  logic        sort_write,
  input  logic [8:0]  sort_write_addr,
  input  logic [63:0] sort_write_data,

  // merge
  input  logic        merge_read,
  input  logic [8:0]  merge_read_addr,
  output logic [63:0] merge_read_data
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    SOURCE,
    DESTINATION,
    MERGE
  } role_t;

  role_t [3:0] role;
  logic  [3:0] is_free;
  logic  [3:0] first_free;

  // lowest free buffer
  always_comb begin
    for (int i = 0; i < 4; i++)
      is_free[i] = (role[i] == FREE);
  end

  assign first_free[0] = is_free[0];
  assign first_free[1] = is_free[1] & ~is_free[0];
  assign first_free[2] = is_free[2] & ~(|is_free[1:0]);
  assign first_free[3] = is_free[3] & ~(|is_free[2:0]);
  assign buffer_free = |is_free;

  // role rotation
  for (genvar i = 0; i < 4; i++) begin : g_role
    always_ff @(posedge clk) begin
      if (reset) begin
        role[i] <= FREE;
      end else begin
        case (role[i])
          FREE: begin
            if (fill_open & first_free[i])
              role[i] <= FILL;
            else if (sort_start & first_free[i])
              role[i] <= DESTINATION;
          end
          FILL: begin
            if (sort_start)
              role[i] <= SOURCE;
          end
          SOURCE: begin
            if (merge_start)
              role[i] <= FREE;
            else if (sort_swap)
              role[i] <= DESTINATION;
          end
          DESTINATION: begin
            if (merge_start)
              role[i] <= MERGE;
            else if (sort_swap)
              role[i] <= SOURCE;
          end
          MERGE: begin
            if (merge_free)
              role[i] <= FREE;
          end
          default: role[i] <= FREE;
        endcase
      end
    end
  end

  // SRAM pin registers and macros
  logic [3:0]       read_high;
  logic [7:0][63:0] sram_data;
  logic [7:0]       sort_pick;
  logic [7:0]       merge_pick;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic        request;
    logic [8:0]  addr;
    logic        ce_low_q;
    logic        ce_high_q;
    logic        we_q;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] rdata_low;
    logic [63:0] rdata_high;

    always_comb begin
      request = 1'b0;
      addr = fill_addr;
      case (role[i])
        FILL: begin
          request = fill_write;
          addr = fill_addr;
        end
        SOURCE: begin
          request = sort_read;
          addr = sort_read_addr;
        end
        DESTINATION: begin
          request = sort_write;
          addr = sort_write_addr;
        end
        MERGE: begin
          request = merge_read;
          addr = merge_read_addr;
        end
        default: request = 1'b0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ce_low_q <= 1'b0;
        ce_high_q <= 1'b0;
      end else begin
        ce_low_q <= request & ~addr[8];
        ce_high_q <= request & addr[8];
      end
    end

    always_ff @(posedge clk) begin
      we_q <= (role[i] == FILL) | (role[i] == DESTINATION);
      addr_q <= addr[7:0];
      wdata_q <= (role[i] == FILL) ? fill_data : sort_write_data;
    end

    mub_sram_256x64 u_sram_low (
      .clk   (clk),
      .ce    (ce_low_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata_low)
    );

    mub_sram_256x64 u_sram_high (
      .clk   (clk),
      .ce    (ce_high_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata_high)
    );

    always_ff @(posedge clk) begin
      sram_data[2*i] <= rdata_low;
      sram_data[2*i+1] <= rdata_high;
    end

    // one-hot picks of the SRAM whose data sits in sram_data
    always_ff @(posedge clk) begin
      read_high[i] <= ce_high_q;
      sort_pick[2*i] <= (role[i] == SOURCE) & ~read_high[i];
      sort_pick[2*i+1] <= (role[i] == SOURCE) & read_high[i];
      merge_pick[2*i] <= (role[i] == MERGE) & ~read_high[i];
      merge_pick[2*i+1] <= (role[i] == MERGE) & read_high[i];
    end
  end

  // read data back to sort and merge
  always_comb begin
    sort_read_data = 64'd0;
    merge_read_data = 64'd0;
    for (int m = 0; m < 8; m++) begin
      sort_read_data = sort_read_data | (sram_data[m] & {64{sort_pick[m]}});
      merge_read_data = merge_read_data | (sram_data[m] & {64{merge_pick[m]}});
    end
  end

endmodule
