// Scan shift bench for a netlist of mub_part or mub_top
`ifndef DUT
  `define DUT mub_part
`endif
`ifndef CHAINS
  `define CHAINS 2
`endif

module scan_shift_tb;

  localparam int Chains = `CHAINS;

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // Both clocks run in phase at 10 ns, as in the shift mode.
  always #5 clock = ~clock;

  `DUT dut (
    .clk       (clock),
`ifdef HAS_PCLK
    .pclk      (clock),
`endif
`ifdef HAS_SCAN_MODE
    .scan_mode (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One stimulus word a cycle in, one response word a cycle out. A response
  // is sampled 2 ns after the edge that the stimulus word went in on.
  int    stimulus_file;
  int    response_file;
  int    cycles = 0;
  string stimulus_name;
  string response_name;
  logic [Chains-1:0] word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "scan_shift_tb needs +stimulus= and +response=");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_name, response_name);
    end

    @(negedge clock);
    while ($fscanf(stimulus_file, "%b\n", word) == 1) begin
      scan_in = word;
      @(posedge clock);
      #2;
      $fdisplay(response_file, "%b", scan_out);
      cycles++;
    end
    $fclose(stimulus_file);
    $fclose(response_file);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
