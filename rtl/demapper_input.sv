module demapper_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        dm_valid,
  input  logic [15:0] dm_i,
  input  logic [15:0] dm_q,
  input  logic        dm_first,
  input  logic        dm_half,
  input  logic        dm_zone_start,
  input  logic        dm_kind,
  input  logic        dm_zone_end,
  input  logic        enable,
  input  logic        sums_held,
  input  logic [9:0]  last_bin,
  input  logic [2:0]  symbol_log2,
  output logic        zone_start,
  output logic        zone_drop,
  output logic        start_kind,
  output logic        zone_accept,
  output logic        zone_malformed,
  output logic        start_malformed,
  output logic        accumulating,
  output logic [1:0]  kind_busy,
  output logic        sample_valid,
  output logic [9:0]  sample_bin,
  output logic        sample_half,
  output logic        sample_kind,
  output logic        sample_first,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  logic        input_valid;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_first;
  logic        input_half;
  logic        input_zone_start;
  logic        input_kind;
  logic        input_zone_end;

  logic        active;
  logic        active_kind;
  logic [9:0]  bin;
  logic        bin_overflow;
  logic        symbol_half;
  logic        symbol_first;
  logic [4:0]  count_a;
  logic [4:0]  count_b;
  logic        bad_symbol;
  logic [11:0] idle_cycles;

  logic        start_request;
  logic        start_ok;
  logic        take;
  logic        new_symbol;
  logic [9:0]  bin_next;
  logic        overflow_next;
  logic        half_next;
  logic        first_next;
  logic [4:0]  prior_count_a;
  logic [4:0]  prior_count_b;
  logic [4:0]  count_a_next;
  logic [4:0]  count_b_next;
  logic        previous_symbol_bad;
  logic        bad_next;
  logic [4:0]  symbol_target;
  logic        ending;
  logic        end_good;
  logic        preempt;
  logic        timeout;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dm_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= dm_i;
    input_q <= dm_q;
    input_first <= dm_first;
    input_half <= dm_half;
    input_zone_start <= dm_zone_start;
    input_kind <= dm_kind;
    input_zone_end <= dm_zone_end;
  end

  // zone start and drop
  // a start marker while ENABLE is clear only begins a symbol of the running zone
  assign start_request = input_valid & input_first & input_zone_start & enable;
  assign start_ok = start_request & ~sums_held;
  assign take = start_ok | (input_valid & active & ~start_request);
  assign preempt = active & start_request;

  // symbol and subcarrier tracking
  assign new_symbol = take & input_first;
  assign bin_next = input_first ? 10'd0 : bin + 10'd1;
  assign overflow_next = ~input_first & (bin_overflow | (bin == 10'd1023));
  assign half_next = input_first ? input_half : symbol_half;
  assign prior_count_a = start_ok ? 5'd0 : count_a;
  assign prior_count_b = start_ok ? 5'd0 : count_b;
  assign first_next = input_first ? ((input_half ? prior_count_b : prior_count_a) == 5'd0) : symbol_first;

  always_comb begin
    count_a_next = prior_count_a;
    count_b_next = prior_count_b;
    if (new_symbol & ~input_half & (prior_count_a != 5'd31)) begin
      count_a_next = prior_count_a + 5'd1;
    end
    if (new_symbol & input_half & (prior_count_b != 5'd31)) begin
      count_b_next = prior_count_b + 5'd1;
    end
  end

  assign previous_symbol_bad = new_symbol & ~start_ok & ((bin != last_bin) | bin_overflow);
  assign bad_next = ~start_ok & (bad_symbol | previous_symbol_bad);

  // zone end checks
  assign symbol_target = 5'd1 << symbol_log2;
  assign ending = take & input_zone_end;
  assign end_good = ~bad_next & (bin_next == last_bin) & ~overflow_next & (count_a_next == symbol_target) & (count_b_next == symbol_target);
  assign timeout = active & ~take & ~start_request & (idle_cycles == 12'd4095);

  assign zone_start = start_ok;
  assign zone_drop = start_request & sums_held;
  assign start_kind = input_kind;
  assign zone_accept = ending & ~start_ok & end_good;
  assign start_malformed = ending & start_ok;
  assign zone_malformed = preempt | timeout | (ending & ~start_ok & ~end_good);

  // zone state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start_ok) begin
      active <= ~input_zone_end;
    end else if (start_request | ending | timeout) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | take | ~active) begin
      idle_cycles <= 12'd0;
    end else begin
      idle_cycles <= idle_cycles + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      active_kind <= input_kind;
    end
    if (take) begin
      bin <= bin_next;
      bin_overflow <= overflow_next;
      symbol_half <= half_next;
      symbol_first <= first_next;
      count_a <= count_a_next;
      count_b <= count_b_next;
      bad_symbol <= bad_next;
    end
  end

  // subcarriers to the correlator
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    sample_bin <= bin_next;
    sample_half <= half_next;
    sample_kind <= start_ok ? input_kind : active_kind;
    sample_first <= first_next;
    sample_i <= input_i;
    sample_q <= input_q;
  end

  // kinds whose preamble words are in use
  assign accumulating = active;
  assign kind_busy[0] = (active & ~active_kind) | (start_ok & ~input_kind) | (sample_valid & ~sample_kind);
  assign kind_busy[1] = (active & active_kind) | (start_ok & input_kind) | (sample_valid & sample_kind);

endmodule
