// Sort-and-merge partition, hardened once and placed four times in mub_top
module mub_part #(
  parameter int BUCKETS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // ingress hop
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_credit,

  // page
  output logic         pg_req,
  output logic [17:0]  pg_seg,
  input  logic         pg_gnt,
  output logic         pg_rel,
  output logic         pg_dirty,

  // word
  output logic         mem_req,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic         mem_rvalid,
  input  logic [127:0] mem_rdata,

  // config and status
  input  logic [15:0]  cfg_timeout,
  input  logic         cfg_flush,
  output logic         sts_flushed,
  output logic         sts_idle,
  output logic         sts_batch
);

  // Scan chains are stitched by the flow, and the partition has no clock gate.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 2'b00;

  // reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // fill
  logic                    fill_open;
  logic                    batch_close;
  logic [9:0]              fill_length;
  logic                    queue_empty;
  logic                    flush_request;
  logic                    fill_write;
  logic [8:0]              fill_addr;
  logic [63:0]             fill_data;
  logic [BUCKETS-1:0][9:0] fill_counts;

  mub_fill #(
    .BUCKETS (BUCKETS)
  ) u_fill (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .cfg_timeout   (cfg_timeout),
    .flush_request (flush_request),
    .fill_open     (fill_open),
    .batch_close   (batch_close),
    .batch_length  (fill_length),
    .queue_empty   (queue_empty),
    .buffer_write  (fill_write),
    .buffer_addr   (fill_addr),
    .buffer_data   (fill_data),
    .bucket_counts (fill_counts)
  );

  // sort
  logic        sort_start;
  logic [9:0]  sort_length;
  logic        sort_done;
  logic        sort_swap;
  logic        sort_read;
  logic [8:0]  sort_read_addr;
  logic [63:0] sort_read_data;
  logic        sort_write;
  logic [8:0]  sort_write_addr;
  logic [63:0] sort_write_data;

  mub_sort #(
    .BUCKETS (BUCKETS)
  ) u_sort (
    .clk           (clk),
    .reset         (reset),
    .start         (sort_start),
    .batch_length  (sort_length),
    .fill_counts   (fill_counts),
    .done          (sort_done),
    .swap          (sort_swap),
    .read_request  (sort_read),
    .read_addr     (sort_read_addr),
    .read_data     (sort_read_data),
    .write_request (sort_write),
    .write_addr    (sort_write_addr),
    .write_data    (sort_write_data)
  );

  // merge
  logic        merge_start;
  logic [9:0]  merge_length;
  logic        merge_done;
  logic        merge_free;
  logic        merge_read;
  logic [8:0]  merge_read_addr;
  logic [63:0] merge_read_data;

  mub_merge u_merge (
    .clk          (clk),
    .reset        (reset),
    .start        (merge_start),
    .batch_length (merge_length),
    .done         (merge_done),
    .read_request (merge_read),
    .read_addr    (merge_read_addr),
    .read_data    (merge_read_data),
    .pg_req       (pg_req),
    .pg_seg       (pg_seg),
    .pg_gnt       (pg_gnt),
    .pg_rel       (pg_rel),
    .pg_dirty     (pg_dirty),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rdata    (mem_rdata)
  );

  // buffers
  logic buffer_free;

  mub_bufsel u_bufsel (
    .clk             (clk),
    .reset           (reset),
    .fill_open       (fill_open),
    .sort_start      (sort_start),
    .sort_swap       (sort_swap),
    .merge_start     (merge_start),
    .merge_free      (merge_free),
    .buffer_free     (buffer_free),
    .fill_write      (fill_write),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .sort_read       (sort_read),
    .sort_read_addr  (sort_read_addr),
    .sort_read_data  (sort_read_data),
    .sort_write      (sort_write),
    .sort_write_addr (sort_write_addr),
    .sort_write_data (sort_write_data),
    .merge_read      (merge_read),
    .merge_read_addr (merge_read_addr),
    .merge_read_data (merge_read_data)
  );

  // batch hand-off and status
  mub_part_ctrl u_ctrl (
    .clk           (clk),
    .reset         (reset),
    .cfg_flush     (cfg_flush),
    .sts_flushed   (sts_flushed),
    .sts_idle      (sts_idle),
    .sts_batch     (sts_batch),
    .batch_close   (batch_close),
    .fill_length   (fill_length),
    .queue_empty   (queue_empty),
    .fill_open     (fill_open),
    .flush_request (flush_request),
    .sort_start    (sort_start),
    .sort_length   (sort_length),
    .sort_done     (sort_done),
    .merge_start   (merge_start),
    .merge_length  (merge_length),
    .merge_done    (merge_done),
    .merge_free    (merge_free),
    .buffer_free   (buffer_free)
  );

  // legal bucket counts
  assert property (@(posedge clk) (BUCKETS == 32) || (BUCKETS == 64));

endmodule
