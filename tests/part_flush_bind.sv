// Flush timing checker in every mub_part instance
bind mub_part part_flush_check flush_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_flush   (cfg_flush),
  .pg_req      (pg_req),
  .pg_gnt      (pg_gnt),
  .pg_rel      (pg_rel),
  .sts_idle    (sts_idle),
  .sts_flushed (sts_flushed)
);
