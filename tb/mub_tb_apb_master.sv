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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t apb_master: %s", $realtime, message);
  endfunction

  task automatic idle_bus();
    psel <= 0;
    penable <= 0;
  endtask

  // done is 0 when presetn cut the transfer short
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error, output logic done);
    int waits = 0;
    done = 0;
    read_data = 0;
    slave_error = 0;
    while (!presetn)
      @(posedge pclk);

    // Setup phase
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      idle_bus();
      return;
    end

    // Access phase
    penable <= 1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        idle_bus();
        return;
      end
      if (pready)
        break;
      waits++;
      if (waits == max_wait) begin
        fail($sformatf("%s of %h not answered after %0d wait states", write ? "write" : "read", address, waits));
        idle_bus();
        return;
      end
    end
    read_data = prdata;
    slave_error = pslverr;
    done = 1;
    transfers++;
    if (waits > longest_wait)
      longest_wait = waits;
    idle_bus();
  endtask

endmodule
