module back_end_busy (
  input logic       clk,
  input logic       rst,
  input logic       transform_start,
  input logic       start,
  input logic       busy,
  input logic [7:0] zone_seq
);

  int unsigned bound;
  longint      cycle;
  longint      transform_from;
  longint      back_from;
  longint      previous_from;
  longint      spacing;
  int unsigned elapsed;
  int unsigned worst;
  int unsigned zones;
  bit          transforming;
  bit          running;
  logic [7:0]  sequence_number;

  initial begin
    if (!$value$plusargs("busy_bound=%d", bound)) bound = 7200;
    cycle = 0;
    previous_from = -1;
    worst = 0;
    zones = 0;
    transforming = 1'b0;
    running = 1'b0;
  end

  // Cycles are counted from the edge that raises transform_start to the edge that returns the back end to idle,
  // because the next zone's transform waits for that idle and the two must fit in one zone spacing together.
  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      transforming = 1'b0;
      running = 1'b0;
      previous_from = -1;
    end else begin
      // return to idle
      if (running && busy !== 1'b1) begin
        running = 1'b0;
        zones++;
        elapsed = int'(cycle - transform_from);
        if (elapsed > worst) worst = elapsed;
        spacing = previous_from < 0 ? 0 : transform_from - previous_from;
        $display("back end zone %0d (sequence %0d): busy %0d cycles (transform %0d, power pass to estimator %0d)%s",
                 zones, sequence_number, elapsed, back_from - transform_from + 1, cycle - 1 - back_from,
                 spacing > 0 ? $sformatf(", %0d cycles after the previous zone's start", spacing) : "");
        previous_from = transform_from;
        if (elapsed >= bound)
          $error("back end busy %0d cycles on zone %0d (sequence %0d), at or over the bound of %0d",
                 elapsed, zones, sequence_number, bound);
      end

      // transform start, then the back end's start
      if (transform_start === 1'b1) begin
        if (transforming || running)
          $error("transform started at cycle %0d while zone %0d was still in the back end", cycle, zones + 1);
        transforming = 1'b1;
        transform_from = cycle;
      end

      if (start === 1'b1 && busy === 1'b0) begin
        if (!transforming)
          $error("back end started at cycle %0d without a transform start", cycle);
        transforming = 1'b0;
        running = 1'b1;
        back_from = cycle;
        sequence_number = zone_seq;
      end
    end
  end

  final begin
    if (transforming || running)
      $error("zone %0d still in the transform or back end at the end, %0d cycles after its transform start",
             zones + 1, cycle - transform_from);
    else if (zones == 0)
      $error("no back end zone seen");
    else
      $display("FIGURE back_end_busy %0d", worst);
  end

endmodule

bind ranging_detector back_end_busy u_busy_monitor (
  .clk             (clk),
  .rst             (rst),
  .transform_start (transform_start),
  .start           (u_back.start),
  .busy            (u_back.busy),
  .zone_seq        (u_back.zone_seq)
);
