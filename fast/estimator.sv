module estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         go,
  output logic         active,
  input  logic [7:0]   zone_seq,
  input  logic         zone_kind,
  input  logic         zone_late,
  input  logic [79:0]  entry_bins,
  input  logic [191:0] entry_powers,
  input  logic [7:0]   entry_collided,
  input  logic [7:0]   entry_valid,
  output logic         rd_en,
  output logic [9:0]   rd_bin,
  input  logic [31:0]  rd_a,
  input  logic [31:0]  rd_b,
  output logic         report_valid,
  output logic [63:0]  report_data,
  output logic         report_first,
  input  logic         report_ready
);

  // The gather reads and multiplies one arrival while the solve finishes the one before, so an arrival
  // costs the gather's 27 cycles and only the last one waits for the solve. Apart from the rotation, no
  // carry runs through more than thirteen bits in a cycle, because the estimator is spread between the
  // profile banks and the report link and its long carries missed the clock after placement.
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    GATHER,
    HANDOFF,
    DRAIN
  } gather_state_t;

  typedef enum logic [1:0] {
    WAIT,
    SOLVE,
    PUSH
  } solve_state_t;

  // the four sums: numerator pp - pm, denominator 2*p0 - pm - pp, and the cross products x0 and y0
  localparam int NUMERATOR = 0;
  localparam int DENOMINATOR = 1;
  localparam int REAL = 2;
  localparam int IMAGINARY = 3;

  gather_state_t      gather_state;
  solve_state_t       solve_state;
  logic [7:0]         arrivals;
  logic [2:0]         upcoming;
  logic [7:0]         sequence_number;
  logic               kind;
  logic               late;
  logic               select;
  logic               handoff;
  logic               last_taken;

  // gathered arrival
  logic [4:0]         step;
  logic [4:0]         next_step;
  logic [2:0]         gather_index;
  logic               gather_last;
  logic [9:0]         gather_bin;
  logic [15:0]        gather_power;
  logic               gather_collided;
  logic [9:0]         selected_bin;

  logic [63:0]        sample;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;
  logic [16:0]        booth_bits;
  logic [34:0]        booth_row [9];
  logic [69:0]        level_one [3];
  logic [69:0]        level_two [2];
  logic [69:0]        level_three;
  logic [69:0]        level_four;
  logic               product_negate;
  logic               denominator_negate;
  logic               denominator_double;
  logic [34:0]        product_sum;
  logic [34:0]        product_carry;
  logic               product_two;
  logic [34:0]        denominator_sum;
  logic [34:0]        denominator_carry;
  logic               denominator_two;

  logic [3:0]         add_to;
  logic [3:0]         clear;
  logic [34:0]        total_sum [4];
  logic [34:0]        total_carry [4];
  logic [69:0]        partial_total [4];
  logic [9:0]         resolved_low [4][3];
  logic [7:0]         resolved_top [4];
  logic [34:0]        resolved [4];
  logic [9:0]         negated_low [3][3];
  logic [7:0]         negated_top [3];
  logic [34:0]        negated [3];

  // solved arrival
  logic [4:0]         solve_step;
  logic [2:0]         index;
  logic               last;
  logic [9:0]         peak_bin;
  logic [15:0]        power_field;
  logic               collided;

  logic               numerator_negative;
  logic [34:0]        divisor;
  logic [34:0]        trial;
  logic [12:0]        difference_low;
  logic [12:0]        difference_middle;
  logic [11:0]        difference_high;
  logic               denominator_positive;
  logic               saturated;
  logic [4:0]         quotient;
  logic [5:0]         quotient_magnitude;
  logic [6:0]         fraction;
  logic [15:0]        delay;

  logic [34:0]        real_start;
  logic [34:0]        imaginary_start;
  logic [35:0]        x;
  logic [35:0]        y;
  logic [15:0]        z;
  logic [13:0]        x_shift [2];
  logic [13:0]        y_shift [2];
  logic [3:0]         angle_iteration;
  logic [15:0]        angle;
  logic               y_negative;
  logic [35:0]        x_shifted;
  logic [35:0]        y_shifted;
  logic [11:0]        phase;

  function automatic logic [15:0] arctangent(input logic [3:0] iteration);
    case (iteration)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // a, 2a or 0 for one radix-4 Booth digit, inverted for a negative digit
  function automatic logic [34:0] booth(input logic [15:0] a, input logic [2:0] digit);
    logic [34:0] multiple;
    if (digit[1] ^ digit[0]) begin
      multiple = {{19{a[15]}}, a};
    end else if (digit == 3'b011 || digit == 3'b100) begin
      multiple = {{18{a[15]}}, a, 1'b0};
    end else begin
      multiple = 35'd0;
    end
    return digit[2] ? ~multiple : multiple;
  endfunction

  // three rows to a sum and a carry row, with a free bit at the bottom of the carry row
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[33:0], 1'b0};
  endfunction

  assign handoff = gather_state == HANDOFF && solve_state == WAIT;
  assign select = gather_state == SELECT || (handoff && !gather_last);
  assign last_taken = solve_state == PUSH && report_ready && report_data[61];
  assign selected_bin = entry_bins[10*upcoming +: 10];

  // gather sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_state <= IDLE;
      active <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      rd_en <= select;
      case (gather_state)
        IDLE: begin
          if (go) begin
            active <= 1'b1;
            gather_state <= entry_valid[0] ? SELECT : DRAIN;
          end
        end
        SELECT: begin
          gather_state <= GATHER;
        end
        GATHER: begin
          rd_en <= (step == 5'd3) || (step == 5'd11);
          if (step == 5'd25) begin
            gather_state <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (handoff) begin
            gather_state <= gather_last ? DRAIN : GATHER;
          end
        end
        DRAIN: begin
          if (last_taken) begin
            gather_state <= IDLE;
            active <= 1'b0;
          end
        end
        default: begin
          gather_state <= IDLE;
        end
      endcase
    end
  end

  // zone fields, arrival fields and read addresses
  always_ff @(posedge clk) begin
    if (gather_state == IDLE) begin
      arrivals <= entry_valid;
      upcoming <= 3'd0;
      sequence_number <= zone_seq;
      kind <= zone_kind;
      late <= zone_late;
    end
    if (select) begin
      upcoming <= upcoming + 3'd1;
      gather_index <= upcoming;
      gather_bin <= selected_bin;
      gather_power <= entry_powers[24*upcoming+8 +: 16];
      gather_collided <= entry_collided[upcoming];
      gather_last <= (upcoming == 3'd7) || !arrivals[3'(upcoming + 3'd1)];
      rd_bin <= selected_bin - 10'd1;
      step <= 5'd0;
    end else if (gather_state == GATHER) begin
      step <= next_step;
      if (step == 5'd3) begin
        rd_bin <= gather_bin;
      end
      if (step == 5'd11) begin
        rd_bin <= gather_bin + 10'd1;
      end
    end
  end

  // profiles of d-1, d and d+1, one product a cycle: the squares at d-1, the cross products and the squares
  // at d, then the squares at d+1
  always_ff @(posedge clk) begin
    if (gather_state == GATHER && (step == 5'd3 || step == 5'd7 || step == 5'd15)) begin
      sample <= {rd_a, rd_b};
    end
  end

  always_ff @(posedge clk) begin
    if (step >= 5'd8 && step <= 5'd11) begin
      case (step[1:0])
        2'd0: begin
          operand_a <= sample[31:16];
          operand_b <= sample[63:48];
        end
        2'd1: begin
          operand_a <= sample[15:0];
          operand_b <= sample[47:32];
        end
        2'd2: begin
          operand_a <= sample[15:0];
          operand_b <= sample[63:48];
        end
        default: begin
          operand_a <= sample[31:16];
          operand_b <= sample[47:32];
        end
      endcase
    end else begin
      case (step[1:0])
        2'd0: begin
          operand_a <= sample[63:48];
          operand_b <= sample[63:48];
        end
        2'd1: begin
          operand_a <= sample[47:32];
          operand_b <= sample[47:32];
        end
        2'd2: begin
          operand_a <= sample[31:16];
          operand_b <= sample[31:16];
        end
        default: begin
          operand_a <= sample[15:0];
          operand_b <= sample[15:0];
        end
      endcase
    end
  end

  // multiplier: eight Booth rows and their correction row, compressed to a sum and a carry row
  assign booth_bits = {operand_b, 1'b0};

  always_comb begin
    booth_row[8] = 35'd0;
    for (int digit = 0; digit < 8; digit++) begin
      booth_row[digit] = booth(operand_a, booth_bits[2*digit +: 3]) << (2 * digit);
      booth_row[8][2*digit] = operand_b[2*digit+1];
    end
    for (int group = 0; group < 3; group++) begin
      level_one[group] = compress(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
    end
    level_two[0] = compress(level_one[0][69:35], level_one[0][34:0], level_one[1][69:35]);
    level_two[1] = compress(level_one[1][34:0], level_one[2][69:35], level_one[2][34:0]);
    level_three = compress(level_two[0][69:35], level_two[0][34:0], level_two[1][69:35]);
    level_four = compress(level_three[69:35], level_three[34:0], level_two[1][34:0]);
  end

  // A product can be added two steps after its operands were chosen. It is registered twice, inverted
  // and doubled as its sums need it, with selects registered a step ahead, so that the adds see no select
  // but their enables. Each sum is cleared in the step before its first product and holds its value into
  // the next arrival: the solve reads the numerator and the denominator at its step 4, one cycle before
  // the next arrival's step 5 clears them.
  assign next_step = step + 5'd1;

  always_ff @(posedge clk) begin
    product_negate <= next_step + 5'd1 <= 5'd9 || next_step + 5'd1 == 5'd13;
    denominator_negate <= next_step + 5'd1 <= 5'd9 || next_step + 5'd1 >= 5'd18;
    denominator_double <= next_step + 5'd1 >= 5'd14 && next_step + 5'd1 <= 5'd17;
  end

  always_ff @(posedge clk) begin
    product_sum <= level_four[69:35] ^ {35{product_negate}};
    product_carry <= level_four[34:0] ^ {35{product_negate}};
    product_two <= product_negate;
    if (denominator_double) begin
      denominator_sum <= {level_four[68:35], 1'b0};
      denominator_carry <= {level_four[33:0], 1'b0};
    end else begin
      denominator_sum <= level_four[69:35] ^ {35{denominator_negate}};
      denominator_carry <= level_four[34:0] ^ {35{denominator_negate}};
    end
    denominator_two <= denominator_negate;
  end

  always_ff @(posedge clk) begin
    if (gather_state == GATHER) begin
      add_to[NUMERATOR] <= (next_step >= 5'd6 && next_step <= 5'd9) || (next_step >= 5'd18 && next_step <= 5'd21);
      add_to[DENOMINATOR] <= (next_step >= 5'd6 && next_step <= 5'd9) || (next_step >= 5'd14 && next_step <= 5'd21);
      add_to[REAL] <= next_step == 5'd10 || next_step == 5'd11;
      add_to[IMAGINARY] <= next_step == 5'd12 || next_step == 5'd13;
      clear[NUMERATOR] <= next_step == 5'd5;
      clear[DENOMINATOR] <= next_step == 5'd5;
      clear[REAL] <= next_step == 5'd9;
      clear[IMAGINARY] <= next_step == 5'd11;
    end else begin
      add_to <= 4'd0;
      clear <= 4'd0;
    end
  end

  // each sum in carry-save form, a product to subtract coming inverted with 2 to add in the free carry bits
  always_comb begin
    for (int quantity = 0; quantity < 4; quantity++) begin
      partial_total[quantity] = compress(total_sum[quantity], total_carry[quantity],
                                         quantity == DENOMINATOR ? denominator_sum : product_sum);
      partial_total[quantity][0] = quantity == DENOMINATOR ? denominator_two : product_two;
    end
  end

  always_ff @(posedge clk) begin
    for (int quantity = 0; quantity < 4; quantity++) begin
      if (clear[quantity]) begin
        total_sum[quantity] <= 35'd0;
        total_carry[quantity] <= 35'd0;
      end else if (add_to[quantity]) begin
        {total_sum[quantity], total_carry[quantity]} <= compress(partial_total[quantity][69:35],
                                                                 partial_total[quantity][34:0],
                                                                 quantity == DENOMINATOR ? denominator_carry
                                                                                         : product_carry);
        total_carry[quantity][0] <= quantity == DENOMINATOR ? denominator_two : product_two;
      end
    end
  end

  // Each sum is resolved a chunk a cycle once it holds, and the numerator and the cross products are also
  // negated a chunk a cycle. The last product lands at step 21, so all is resolved by the handoff; the
  // numerator's negation ends in the first solve steps.
  function automatic int negated_source(input int entry);
    return entry == 0 ? NUMERATOR : entry == 1 ? REAL : IMAGINARY;
  endfunction

  always_ff @(posedge clk) begin
    for (int quantity = 0; quantity < 4; quantity++) begin
      resolved_low[quantity][0] <= {1'b0, total_sum[quantity][8:0]} + {1'b0, total_carry[quantity][8:0]};
      for (int chunk = 1; chunk < 3; chunk++) begin
        resolved_low[quantity][chunk] <= {1'b0, total_sum[quantity][9*chunk +: 9]}
                                         + {1'b0, total_carry[quantity][9*chunk +: 9]}
                                         + {9'd0, resolved_low[quantity][chunk-1][9]};
      end
      resolved_top[quantity] <= total_sum[quantity][34:27] + total_carry[quantity][34:27]
                                + {7'd0, resolved_low[quantity][2][9]};
    end
    for (int entry = 0; entry < 3; entry++) begin
      negated_low[entry][0] <= {1'b0, ~resolved[negated_source(entry)][8:0]} + 10'd1;
      negated_low[entry][1] <= {1'b0, ~resolved[negated_source(entry)][17:9]} + {9'd0, negated_low[entry][0][9]};
      negated_low[entry][2] <= {1'b0, ~resolved[negated_source(entry)][26:18]} + {9'd0, negated_low[entry][1][9]};
      negated_top[entry] <= ~resolved[negated_source(entry)][34:27] + {7'd0, negated_low[entry][2][9]};
    end
  end

  always_comb begin
    for (int quantity = 0; quantity < 4; quantity++) begin
      resolved[quantity] = {resolved_top[quantity], resolved_low[quantity][2][8:0], resolved_low[quantity][1][8:0],
                            resolved_low[quantity][0][8:0]};
    end
    for (int entry = 0; entry < 3; entry++) begin
      negated[entry] = {negated_top[entry], negated_low[entry][2][8:0], negated_low[entry][1][8:0],
                        negated_low[entry][0][8:0]};
    end
  end

  // handoff: the solve takes the arrival's fields and the start of the rotation
  always_ff @(posedge clk) begin
    if (handoff) begin
      index <= gather_index;
      last <= gather_last;
      peak_bin <= gather_bin;
      power_field <= gather_power;
      collided <= gather_collided;
    end
  end

  // solve sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_state <= WAIT;
      report_valid <= 1'b0;
    end else begin
      case (solve_state)
        WAIT: begin
          if (gather_state == IDLE && go && !entry_valid[0]) begin
            solve_state <= PUSH;
            report_valid <= 1'b1;
          end
          if (handoff) begin
            solve_state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_step == 5'd23) begin
            solve_state <= PUSH;
            report_valid <= 1'b1;
          end
        end
        default: begin
          if (report_ready) begin
            solve_state <= WAIT;
            report_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      solve_step <= 5'd0;
    end else if (solve_state == SOLVE) begin
      solve_step <= solve_step + 5'd1;
    end
  end

  // delay: the numerator's magnitude is ready at step 4, then six compares of three cycles each, the
  // first for saturation and five for the quotient bits
  always_ff @(posedge clk) begin
    if (solve_state == SOLVE) begin
      if (solve_step == 5'd4) begin
        numerator_negative <= resolved[NUMERATOR][34];
        trial <= {2'd0, resolved[NUMERATOR][34] ? negated[0][32:0] : resolved[NUMERATOR][32:0]};
        divisor <= resolved[DENOMINATOR];
        denominator_positive <= !resolved[DENOMINATOR][34] && resolved[DENOMINATOR][33:0] != 34'd0;
        quotient <= 5'd0;
      end else if (solve_step >= 5'd5 && solve_step <= 5'd22) begin
        case (2'((solve_step - 5'd5) % 5'd3))
          2'd0: begin
            difference_low <= {1'b0, trial[11:0]} + {1'b0, ~divisor[11:0]} + 13'd1;
          end
          2'd1: begin
            difference_middle <= {1'b0, trial[23:12]} + {1'b0, ~divisor[23:12]} + {12'd0, difference_low[12]};
          end
          default: begin
            if (solve_step == 5'd7) begin
              saturated <= difference_high[11];
              trial <= {trial[33:0], 1'b0};
            end else begin
              quotient <= {quotient[3:0], difference_high[11]};
              trial <= difference_high[11]
                       ? {difference_high[9:0], difference_middle[11:0], difference_low[11:0], 1'b0}
                       : {trial[33:0], 1'b0};
            end
          end
        endcase
      end
    end
  end

  assign difference_high = {1'b0, trial[34:24]} + {1'b0, ~divisor[34:24]} + {11'd0, difference_middle[12]};
  assign quotient_magnitude = !denominator_positive ? 6'd0 : saturated ? 6'd32 : {1'b0, quotient};
  assign fraction = numerator_negative ? 7'd0 - {1'b0, quotient_magnitude} : {1'b0, quotient_magnitude};
  assign delay = {peak_bin, 6'd0} + {{9{fraction[6]}}, fraction};

  // phase: the handoff loads the start, then the rotations run every cycle and the fourteenth result is
  // kept; the shifts are one-hot, a copy for each half of a shifter
  assign real_start = resolved[REAL][34] ? negated[1] : resolved[REAL];
  assign imaginary_start = resolved[REAL][34] ? negated[2] : resolved[IMAGINARY];
  assign y_negative = y[35];

  always_comb begin
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      x_shifted[bit_index] = 1'b0;
      y_shifted[bit_index] = 1'b0;
      for (int shift = 0; shift < 14; shift++) begin
        x_shifted[bit_index] = x_shifted[bit_index]
                               | (x_shift[bit_index / 18][shift] & x[bit_index + shift > 35 ? 35 : bit_index + shift]);
        y_shifted[bit_index] = y_shifted[bit_index]
                               | (y_shift[bit_index / 18][shift] & y[bit_index + shift > 35 ? 35 : bit_index + shift]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      x <= {real_start[34], real_start};
      y <= {imaginary_start[34], imaginary_start};
      z <= resolved[REAL][34] ? 16'd32768 : 16'd0;
      for (int half = 0; half < 2; half++) begin
        x_shift[half] <= 14'd1;
        y_shift[half] <= 14'd1;
      end
      angle_iteration <= 4'd0;
      angle <= arctangent(4'd0);
    end else begin
      x <= y_negative ? x - y_shifted : x + y_shifted;
      y <= y_negative ? y + x_shifted : y - x_shifted;
      z <= y_negative ? z - angle : z + angle;
      for (int half = 0; half < 2; half++) begin
        x_shift[half] <= {x_shift[half][12:0], 1'b0};
        y_shift[half] <= {y_shift[half][12:0], 1'b0};
      end
      angle_iteration <= angle_iteration + 4'd1;
      angle <= arctangent(angle_iteration + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (solve_state == SOLVE && solve_step == 5'd14) begin
      phase <= z[15:4];
    end
  end

  // report word
  always_ff @(posedge clk) begin
    if (gather_state == IDLE) begin
      report_data <= {2'd1, 1'b1, zone_kind, zone_late, 1'b0, 3'd0, zone_seq, 47'd0};
      report_first <= 1'b1;
    end
    if (solve_state == SOLVE && solve_step == 5'd23) begin
      report_data <= {2'd0, last, kind, late, collided, index, sequence_number, delay, power_field, phase, 3'd0};
      report_first <= index == 3'd0;
    end
  end

endmodule
