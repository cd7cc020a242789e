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

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    GATHER,
    PREPARE,
    DIVIDE,
    SOLVE,
    PUSH
  } state_t;

  state_t       state;
  logic [7:0]   arrivals;
  logic [2:0]   index;
  logic         last;
  logic [7:0]   sequence_number;
  logic         kind;
  logic         late;
  logic [9:0]   peak_bin;
  logic [15:0]  power_field;
  logic         collided;
  logic [4:0]   step;

  logic [9:0]   selected_bin;
  logic [63:0]  sample;
  logic [15:0]  operand_a;
  logic [15:0]  operand_b;
  logic [31:0]  product;
  logic [32:0]  power_minus;
  logic [32:0]  power_centre;
  logic [32:0]  power_plus;
  logic [32:0]  cross_real;
  logic [32:0]  cross_imaginary;
  logic         numerator_negative;
  logic [32:0]  numerator_magnitude;
  logic [34:0]  denominator;

  logic         divider_busy;
  logic [6:0]   fraction;
  logic         cordic_busy;
  logic [11:0]  phase;
  logic [15:0]  delay;

  assign selected_bin = entry_bins[10*index +: 10];

  // arrival sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      active <= 1'b0;
      rd_en <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      case (state)
        IDLE: begin
          if (go) begin
            active <= 1'b1;
            if (entry_valid[0]) begin
              state <= SELECT;
            end else begin
              state <= PUSH;
              report_valid <= 1'b1;
            end
          end
        end
        SELECT: begin
          state <= GATHER;
          rd_en <= 1'b1;
        end
        GATHER: begin
          rd_en <= (step == 5'd3) || (step == 5'd11);
          if (step == 5'd22) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          state <= SOLVE;
        end
        SOLVE: begin
          if (!divider_busy && !cordic_busy) begin
            state <= PUSH;
            report_valid <= 1'b1;
          end
        end
        PUSH: begin
          if (report_ready) begin
            report_valid <= 1'b0;
            if (report_data[61]) begin
              state <= IDLE;
              active <= 1'b0;
            end else begin
              state <= SELECT;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // zone fields, entry fields and read addresses
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        arrivals <= entry_valid;
        index <= 3'd0;
        sequence_number <= zone_seq;
        kind <= zone_kind;
        late <= zone_late;
      end
      SELECT: begin
        peak_bin <= selected_bin;
        power_field <= entry_powers[24*index+8 +: 16];
        collided <= entry_collided[index];
        last <= (index == 3'd7) || !arrivals[3'(index + 3'd1)];
        rd_bin <= selected_bin - 10'd1;
        step <= 5'd0;
      end
      GATHER: begin
        step <= step + 5'd1;
        if (step == 5'd3) begin
          rd_bin <= peak_bin;
        end
        if (step == 5'd11) begin
          rd_bin <= peak_bin + 10'd1;
        end
      end
      PUSH: begin
        if (report_ready) begin
          index <= index + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // profiles of d-1, d and d+1, one product a cycle
  always_ff @(posedge clk) begin
    if (state == GATHER && (step == 5'd3 || step == 5'd7 || step == 5'd15)) begin
      sample <= {rd_a, rd_b};
    end
  end

  always_ff @(posedge clk) begin
    if (step >= 5'd12 && step <= 5'd15) begin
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

  signed_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // a product leaves the multiplier three steps after its operands were chosen
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      power_minus <= 33'd0;
      power_centre <= 33'd0;
      power_plus <= 33'd0;
      cross_real <= 33'd0;
      cross_imaginary <= 33'd0;
    end else if (state == GATHER) begin
      if (step >= 5'd7 && step <= 5'd10) begin
        power_minus <= power_minus + {2'd0, product[30:0]};
      end
      if (step >= 5'd11 && step <= 5'd14) begin
        power_centre <= power_centre + {2'd0, product[30:0]};
      end
      if (step == 5'd15 || step == 5'd16) begin
        cross_real <= cross_real + {product[31], product};
      end
      if (step == 5'd17) begin
        cross_imaginary <= cross_imaginary + {product[31], product};
      end
      if (step == 5'd18) begin
        cross_imaginary <= cross_imaginary - {product[31], product};
      end
      if (step >= 5'd19) begin
        power_plus <= power_plus + {2'd0, product[30:0]};
      end
    end
  end

  // delay fraction and phase
  always_ff @(posedge clk) begin
    numerator_negative <= power_plus < power_minus;
    numerator_magnitude <= (power_plus < power_minus) ? power_minus - power_plus : power_plus - power_minus;
    denominator <= {1'b0, power_centre, 1'b0} - {2'd0, power_minus} - {2'd0, power_plus};
  end

  fraction_divider u_divider (
    .clk                 (clk),
    .rst                 (rst),
    .start               (state == DIVIDE),
    .numerator_negative  (numerator_negative),
    .numerator_magnitude (numerator_magnitude),
    .denominator         (denominator),
    .busy                (divider_busy),
    .fraction            (fraction)
  );

  cordic_phase u_cordic (
    .clk            (clk),
    .rst            (rst),
    .start          (state == PREPARE),
    .real_part      (cross_real),
    .imaginary_part (cross_imaginary),
    .busy           (cordic_busy),
    .phase          (phase)
  );

  assign delay = {peak_bin, 6'd0} + {{9{fraction[6]}}, fraction};

  // report word
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      report_data <= {2'd1, 1'b1, zone_kind, zone_late, 1'b0, 3'd0, zone_seq, 47'd0};
      report_first <= 1'b1;
    end
    if (state == SOLVE) begin
      report_data <= {2'd0, last, kind, late, collided, index, sequence_number, delay, power_field, phase, 3'd0};
      report_first <= index == 3'd0;
    end
  end

endmodule
