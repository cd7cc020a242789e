module zone_sequencer #(
  parameter int ENGINES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             zone_start,
  input  logic             zone_drop,
  input  logic             start_kind,
  input  logic             zone_accept,
  input  logic             zone_malformed,
  input  logic             start_malformed,
  input  logic             accumulate_idle,
  input  logic [1:0][9:0]  map_last_bin,
  input  logic [1:0][2:0]  map_symbol_log2,
  input  logic [1:0][9:0]  map_search_start,
  input  logic [1:0][10:0] map_search_length,
  input  logic [1:0][9:0]  map_noise_start,
  input  logic [1:0][3:0]  map_noise_log2,
  input  logic [1:0][15:0] map_threshold,
  input  logic [1:0][3:0]  map_window,
  input  logic [1:0][2:0]  map_collision_shift,
  output logic [9:0]       front_last_bin,
  output logic [2:0]       front_symbol_log2,
  output logic             sums_held,
  output logic             transform_start,
  output logic [9:0]       transform_last_bin,
  input  logic             transform_sums_read,
  input  logic             transform_done,
  output logic             back_start,
  output logic [9:0]       back_noise_start,
  output logic [3:0]       back_noise_log2,
  output logic [15:0]      back_threshold,
  output logic [9:0]       back_search_start,
  output logic [10:0]      back_search_length,
  output logic [3:0]       back_window,
  output logic [2:0]       back_collision_shift,
  output logic [7:0]       back_sequence,
  output logic             back_kind,
  output logic             back_late,
  input  logic             back_busy,
  input  logic             back_reported,
  output logic             missing_dropped,
  output logic             missing_malformed,
  output logic [7:0]       missing_sequence,
  output logic             status_busy,
  output logic [7:0]       next_sequence,
  output logic             event_reported,
  output logic             event_dropped,
  output logic             event_malformed,
  output logic             event_late
);

  localparam logic [13:0] SPACING = (ENGINES == 1) ? 14'd12300 : 14'd7200;

  logic        front_kind;
  logic [7:0]  front_sequence;
  logic        front_late;
  logic [9:0]  front_search_start;
  logic [10:0] front_search_length;
  logic [9:0]  front_noise_start;
  logic [3:0]  front_noise_log2;
  logic [15:0] front_threshold;
  logic [3:0]  front_window;
  logic [2:0]  front_collision_shift;

  logic [2:0]  sampled_symbol_log2;
  logic [3:0]  sampled_noise_log2;
  logic [10:0] search_limit;
  logic [10:0] sampled_search_length;

  logic        pending;
  logic        transforming;
  logic        start_condition;
  logic [13:0] since_end;
  logic        have_previous;
  logic        late_now;

  logic        drop_event;
  logic        end_malformed_event;
  logic        start_malformed_event;
  logic        late_event;
  logic [7:0]  ended_sequence;
  logic [7:0]  started_sequence;
  logic        second_valid;
  logic        pending_valid;
  logic        pending_drop;
  logic [7:0]  pending_sequence;

  logic        reported_delay;
  logic        dropped_delay;
  logic        malformed_delay;
  logic        late_delay;
  logic        malformed_any;

  // limits applied when the map is sampled
  assign sampled_symbol_log2 = (map_symbol_log2[start_kind] > 3'd4) ? 3'd4 : map_symbol_log2[start_kind];
  assign sampled_noise_log2 = (map_noise_log2[start_kind] > 4'd8) ? 4'd8 : map_noise_log2[start_kind];
  assign search_limit = 11'd1023 - {7'd0, map_window[start_kind]};
  assign sampled_search_length = (map_search_length[start_kind] > search_limit) ? search_limit : map_search_length[start_kind];

  // front set
  always_ff @(posedge clk) begin
    if (zone_start) begin
      front_kind <= start_kind;
      front_sequence <= next_sequence;
      front_last_bin <= map_last_bin[start_kind];
      front_symbol_log2 <= sampled_symbol_log2;
      front_search_start <= map_search_start[start_kind];
      front_search_length <= sampled_search_length;
      front_noise_start <= map_noise_start[start_kind];
      front_noise_log2 <= sampled_noise_log2;
      front_threshold <= map_threshold[start_kind];
      front_window <= map_window[start_kind];
      front_collision_shift <= map_collision_shift[start_kind];
    end
    if (zone_accept) begin
      front_late <= late_now;
    end
  end

  // back set, moved when the transform starts
  always_ff @(posedge clk) begin
    if (start_condition) begin
      back_kind <= front_kind;
      back_sequence <= front_sequence;
      back_late <= front_late;
      transform_last_bin <= front_last_bin;
      back_search_start <= front_search_start;
      back_search_length <= front_search_length;
      back_noise_start <= front_noise_start;
      back_noise_log2 <= front_noise_log2;
      back_threshold <= front_threshold;
      back_window <= front_window;
      back_collision_shift <= front_collision_shift;
    end
  end

  // sequence numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      next_sequence <= 8'd0;
    end else if (zone_start | zone_drop) begin
      next_sequence <= next_sequence + 8'd1;
    end
  end

  // spacing of accepted zone ends
  assign late_now = have_previous & (since_end < SPACING);

  always_ff @(posedge clk) begin
    if (rst) begin
      since_end <= 14'd0;
      have_previous <= 1'b0;
    end else if (zone_accept) begin
      since_end <= 14'd1;
      have_previous <= 1'b1;
    end else if (since_end != SPACING) begin
      since_end <= since_end + 14'd1;
    end
  end

  // sums, transform and back end
  assign start_condition = pending & accumulate_idle & ~transforming & ~back_start & ~back_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_held <= 1'b0;
      pending <= 1'b0;
      transforming <= 1'b0;
      transform_start <= 1'b0;
      back_start <= 1'b0;
    end else begin
      if (zone_accept) begin
        sums_held <= 1'b1;
      end else if (transform_sums_read) begin
        sums_held <= 1'b0;
      end
      if (zone_accept) begin
        pending <= 1'b1;
      end else if (start_condition) begin
        pending <= 1'b0;
      end
      if (start_condition) begin
        transforming <= 1'b1;
      end else if (transform_done) begin
        transforming <= 1'b0;
      end
      transform_start <= start_condition;
      back_start <= transform_done;
    end
  end

  assign status_busy = transforming | back_start | back_busy;

  // zone events, registered before they are sorted
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      end_malformed_event <= 1'b0;
      start_malformed_event <= 1'b0;
      late_event <= 1'b0;
    end else begin
      drop_event <= zone_drop;
      end_malformed_event <= zone_malformed;
      start_malformed_event <= start_malformed;
      late_event <= zone_accept & late_now;
    end
  end

  always_ff @(posedge clk) begin
    ended_sequence <= front_sequence;
    started_sequence <= next_sequence;
  end

  // missing zones, one a cycle to the back end
  assign second_valid = start_malformed_event | drop_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      missing_dropped <= 1'b0;
      missing_malformed <= 1'b0;
      pending_valid <= 1'b0;
    end else if (pending_valid) begin
      missing_dropped <= pending_drop;
      missing_malformed <= ~pending_drop;
      pending_valid <= end_malformed_event | second_valid;
    end else if (end_malformed_event) begin
      missing_dropped <= 1'b0;
      missing_malformed <= 1'b1;
      pending_valid <= second_valid;
    end else begin
      missing_dropped <= drop_event;
      missing_malformed <= start_malformed_event;
      pending_valid <= 1'b0;
    end
  end

  // a zone that starts and ends on one subcarrier can meet the end of the zone before it
  always_ff @(posedge clk) begin
    if (pending_valid) begin
      missing_sequence <= pending_sequence;
    end else if (end_malformed_event) begin
      missing_sequence <= ended_sequence;
    end else begin
      missing_sequence <= started_sequence;
    end
    if (pending_valid & end_malformed_event) begin
      pending_drop <= 1'b0;
      pending_sequence <= ended_sequence;
    end else begin
      pending_drop <= drop_event;
      pending_sequence <= started_sequence;
    end
  end

  // events for the registers, two cycles long so that the register clock samples each once
  assign malformed_any = end_malformed_event | start_malformed_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      reported_delay <= 1'b0;
      dropped_delay <= 1'b0;
      malformed_delay <= 1'b0;
      late_delay <= 1'b0;
      event_reported <= 1'b0;
      event_dropped <= 1'b0;
      event_malformed <= 1'b0;
      event_late <= 1'b0;
    end else begin
      reported_delay <= back_reported;
      dropped_delay <= drop_event;
      malformed_delay <= malformed_any;
      late_delay <= late_event;
      event_reported <= back_reported | reported_delay;
      event_dropped <= drop_event | dropped_delay;
      event_malformed <= malformed_any | malformed_delay;
      event_late <= late_event | late_delay;
    end
  end

endmodule
