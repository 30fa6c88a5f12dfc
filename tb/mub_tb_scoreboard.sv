`timescale 1ns/1ps

// Scoreboard of map entries, checked against each word that the AXI memory
// commits and against the whole image after a flush
module mub_tb_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [63:0]  record,
  input  logic         commit_valid,
  input  logic [39:0]  commit_addr,
  input  logic [127:0] commit_old,
  input  logic [127:0] commit_new,
  input  logic         check_enable
);

  // Settings and results shared with the testbench
  logic [39:0] map_base = 0;
  int errors = 0;
  int records_seen = 0;
  int commits_seen = 0;

  // Entry key is {segment, entry}; history[key][0] is the first record's value, and
  // floor_index is the oldest value that a write-back may still carry (-1: DRAM's own)
  logic [31:0]  history [logic [27:0]][$];
  int           floor_index [logic [27:0]];
  int           snapshot_size [logic [27:0]];
  logic         snapshot_taken = 0;
  logic [127:0] dram_word [logic [35:0]];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t scoreboard: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] value_of(input logic [63:0] data);
    return data[62] ? data[31:0] : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [39:0] entry_address(input logic [27:0] key);
    return map_base + {4'b0, key[27:10], 12'b0} + {28'b0, key[9:0], 2'b0};
  endfunction

  always @(posedge clk) begin
    logic [27:0] key;
    logic [39:0] offset;
    logic [31:0] lane_new;
    logic [31:0] lane_old;
    int found;

    // Everything held inside the block is lost from the edge that samples rst_n low
    if (!rst_n) begin
      history.delete();
      floor_index.delete();
      snapshot_size.delete();
      snapshot_taken = 0;
      dram_word.delete();
      records_seen = 0;
    end else begin
      if (record_valid) begin
        key = record[59:32];
        history[key].push_back(value_of(record));
        if (!floor_index.exists(key))
          floor_index[key] = -1;
        records_seen++;
      end

      if (commit_valid) begin
        commits_seen++;
        dram_word[commit_addr[39:4]] = commit_new;
        offset = commit_addr - map_base;
        if (check_enable && (commit_addr < map_base || offset[39:30] != 0))
          fail($sformatf("write-back to %h, outside the map at %h", commit_addr, map_base));
        else if (check_enable) begin
          for (int lane = 0; lane < 4; lane++) begin
            key = {offset[29:12], offset[11:4], 2'(lane)};
            lane_new = commit_new[32*lane +: 32];
            lane_old = commit_old[32*lane +: 32];
            if (!history.exists(key)) begin
              if (lane_new != lane_old)
                fail($sformatf("segment %h entry %0d had no record but changed from %h to %h",
                               key[27:10], key[9:0], lane_old, lane_new));
            end else if (floor_index[key] < 0 && lane_new == lane_old) begin
              // Page written back before the entry's first record was merged
            end else begin
              found = -1;
              for (int index = floor_index[key] < 0 ? 0 : floor_index[key]; index < history[key].size(); index++) begin
                if (history[key][index] == lane_new) begin
                  found = index;
                  break;
                end
              end
              if (found < 0)
                fail($sformatf("segment %h entry %0d written back as %h, which is not among its %0d values from record %0d on (last %h)",
                               key[27:10], key[9:0], lane_new, history[key].size(), floor_index[key], history[key][$]));
              else
                floor_index[key] = found;
            end
          end
        end
      end
    end
  end

  // Records taken before the flush barrier, which the flush must write back
  function automatic void take_snapshot();
    snapshot_size.delete();
    foreach (history[key])
      snapshot_size[key] = history[key].size();
    snapshot_taken = 1;
  endfunction

  // Every entry that has a record must hold its last value (or the snapshot's) in DRAM
  function automatic int check_image(input logic use_snapshot);
    int mismatches = 0;
    int size;
    logic [39:0] address;
    logic [31:0] expected;
    logic [31:0] actual;
    foreach (history[key]) begin
      size = history[key].size();
      if (use_snapshot) begin
        if (!snapshot_size.exists(key))
          continue;
        size = snapshot_size[key];
      end
      expected = history[key][size - 1];
      address = entry_address(key);
      if (!dram_word.exists(address[39:4])) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("segment %h entry %0d was never written back (expected %h)", key[27:10], key[9:0], expected));
        continue;
      end
      actual = dram_word[address[39:4]][32*address[3:2] +: 32];
      if (actual != expected) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("segment %h entry %0d holds %h in DRAM, expected %h", key[27:10], key[9:0], actual, expected));
      end
    end
    if (mismatches > 10)
      fail($sformatf("%0d entries differ from the expected image", mismatches));
    return mismatches;
  endfunction

  function automatic int entries_tracked();
    return history.num();
  endfunction

endmodule
