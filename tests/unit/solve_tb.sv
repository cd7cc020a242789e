module solve_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [155:0] vectors [0:100000];
  logic [155:0] current;
  logic         start = 1'b0;
  logic         numerator_negative;
  logic [32:0]  numerator_magnitude;
  logic [34:0]  denominator;
  logic [32:0]  real_part;
  logic [32:0]  imaginary_part;
  logic         divider_busy;
  logic         cordic_busy;
  logic [6:0]   fraction;
  logic [11:0]  phase;
  string        folder;
  int           count;
  int           errors = 0;

  always #5 clk = ~clk;

  fraction_divider u_divider (
    .clk                 (clk),
    .rst                 (rst),
    .start               (start),
    .numerator_negative  (numerator_negative),
    .numerator_magnitude (numerator_magnitude),
    .denominator         (denominator),
    .busy                (divider_busy),
    .fraction            (fraction)
  );

  cordic_phase u_cordic (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .real_part      (real_part),
    .imaginary_part (imaginary_part),
    .busy           (cordic_busy),
    .phase          (phase)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/solve.mem"}, vectors);
    count = int'(vectors[0]);
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int k = 1; k <= count; k++) begin
      current = vectors[k];
      numerator_magnitude <= current[32:0];
      numerator_negative <= current[33];
      denominator <= current[68:34];
      real_part <= current[108:76];
      imaginary_part <= current[141:109];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      numerator_magnitude <= 'x;
      denominator <= 'x;
      real_part <= 'x;
      imaginary_part <= 'x;
      @(posedge clk);
      while (divider_busy || cordic_busy) @(posedge clk);
      if (fraction !== current[75:69] || phase !== current[153:142]) begin
        if (errors < 10) $display("vector %0d: fraction %0d, phase %0d, expected %0d, %0d", k, $signed(fraction), phase, $signed(current[75:69]), current[153:142]);
        errors++;
      end
    end
    $display("%0d vectors, %0d differ", count, errors);
    if (errors == 0) $display("SOLVE PASS"); else $display("SOLVE FAIL");
    $finish;
  end

endmodule
