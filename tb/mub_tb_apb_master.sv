`timescale 1ns/1ps

// APB3 master on pclk, which abandons a transfer when presetn falls
module mub_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Wait states allowed before a transfer counts as hung
  int max_wait = 400;
  int errors = 0;
  int transfers = 0;
  int longest_wait = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // A task resumed by a clock edge can already see that edge's updates, so
  // the master drives on the falling edge and reads what the rising edge sampled
  logic        pready_sampled = 0;
  logic        pslverr_sampled = 0;
  logic [31:0] prdata_sampled = 0;

  always @(posedge pclk) begin
    pready_sampled <= pready;
    pslverr_sampled <= pslverr;
    prdata_sampled <= prdata;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t apb_master: %s", $realtime, message);
  endfunction

  task automatic idle_bus();
    psel = 0;
    penable = 0;
  endtask

  // done is 0 when presetn cut the transfer short
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error, output logic done);
    int waits = 0;
    done = 0;
    read_data = 0;
    slave_error = 0;
    do
      @(negedge pclk);
    while (!presetn);

    // Setup phase
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      idle_bus();
      return;
    end

    // Access phase, ended by the rising edge that samples pready high
    penable = 1;
    forever begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        idle_bus();
        return;
      end
      if (pready_sampled)
        break;
      waits++;
      if (waits == max_wait) begin
        fail($sformatf("%s of %h not answered after %0d wait states", write ? "write" : "read", address, waits));
        idle_bus();
        return;
      end
    end
    read_data = prdata_sampled;
    slave_error = pslverr_sampled;
    done = 1;
    transfers++;
    if (waits > longest_wait)
      longest_wait = waits;
    idle_bus();
  endtask

endmodule
