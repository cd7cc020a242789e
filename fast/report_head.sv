// Kept as its own hierarchy, because synthesis otherwise folds mac_ready into one load enable ahead of the
// head's multiplexers. mac_ready only picks, at each register, between the value for a take and the value
// for a wait.
(* keep_hierarchy *)
module report_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        mac_ready,
  input  logic [63:0] head_if_ready,
  input  logic [63:0] head_if_waiting,
  input  logic        valid_if_ready,
  input  logic        valid_if_waiting,
  output logic [63:0] head,
  output logic        head_valid,
  output logic        taken
);

  always_ff @(posedge clk) begin
    head <= mac_ready ? head_if_ready : head_if_waiting;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      head_valid <= mac_ready ? valid_if_ready : valid_if_waiting;
      taken <= mac_ready & head_valid;
    end
  end

endmodule
