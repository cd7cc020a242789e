module collision_window (
  input  logic [9:0]  bin,
  input  logic [79:0] entry_bins,
  input  logic [7:0]  entry_valid,
  input  logic [3:0]  window,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        wrap,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  hit
);

  logic [7:0][5:0] entry_block;
  logic [7:0][3:0] entry_offset;
  logic [7:0][4:0] offset_above;
  logic [7:0][4:0] offset_below;
  logic [7:0]      same_block;
  logic [7:0]      block_above;
  logic [7:0]      block_below;
  logic [7:0]      near_above;
  logic [7:0]      near_below;

  // a distance of at most 15 spans the same block of 16 bins or the next one, so no carry crosses bit 4
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_block[i] = entry_bins[10*i+4 +: 6];
      entry_offset[i] = entry_bins[10*i +: 4];
      offset_above[i] = {1'b0, bin[3:0]} - {1'b0, entry_offset[i]};
      offset_below[i] = {1'b0, entry_offset[i]} - {1'b0, bin[3:0]};
      same_block[i] = bin[9:4] == entry_block[i];
      block_above[i] = {1'b0, bin[9:4]} == ({1'b0, entry_block[i]} + 7'd1);
      block_below[i] = {1'b0, entry_block[i]} == ({1'b0, bin[9:4]} + 7'd1);
      near_above[i] = ((same_block[i] & ~offset_above[i][4]) | (block_above[i] & offset_above[i][4])) & (offset_above[i][3:0] <= window);
      near_below[i] = ((same_block[i] & ~offset_below[i][4]) | (block_below[i] & offset_below[i][4])) & (offset_below[i][3:0] <= window);
      hit[i] = entry_valid[i] & (near_above[i] | near_below[i]);
    end
  end

endmodule
