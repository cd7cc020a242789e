module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic rst_in;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage;
  end

  // The bypass is the kit's multiplexer, so that scan_mode blocks the port in functional mode. Synthesis had
  // folded it into a form whose consensus term passes the port to the clock gates with scan_mode low.
  assign rst_in = ~rst_n_in;

  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0(second_stage),
    .A1(rst_in),
    .S (scan_mode),
    .X (rst)
  );

endmodule
