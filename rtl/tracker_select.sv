module tracker_select (
  input  logic       update,
  input  logic [7:0] hit,
  input  logic [7:0] greater_equal,
  output logic [7:0] take_new,
  output logic [7:0] take_previous
);

  logic       hit_any;
  logic [7:0] hit_here_or_later;
  logic [7:0] ahead_greater_equal;
  logic [7:0] position;
  logic [7:0] moving;

  // greater_equal is a thermometer over the sorted list, so position is one-hot or zero
  assign hit_any = |hit;
  assign ahead_greater_equal = {greater_equal[6:0], 1'b1};
  assign position = ahead_greater_equal & ~greater_equal;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hit_here_or_later[i] = |(hit >> i);
    end
  end

  // a replaced entry moves up from its own place, an inserted one pushes the tail down
  assign moving = hit_here_or_later | {8{~hit_any}};
  assign take_new = {8{update}} & position & moving;
  assign take_previous = {8{update}} & ~ahead_greater_equal & moving;

endmodule
