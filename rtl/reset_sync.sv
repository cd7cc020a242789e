module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage;
  end

  assign rst = scan_mode ? ~rst_n_in : second_stage;

endmodule
