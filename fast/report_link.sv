module report_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        report_first,
  output logic        report_ready,
  input  logic        zone_dropped,
  input  logic        zone_malformed,
  input  logic [7:0]  zone_missing_seq,
  output logic [63:0] mac_data,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic        zone_reported,
  output logic        zone_collided,
  output logic [3:0]  queue_level
);

  logic [63:0]      head;
  logic             head_valid;
  logic             taken;
  logic [7:0][63:0] store;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       stored;
  logic [3:0]       level;
  logic             summary_queued;
  logic             summary_pushed;
  logic             summary_sent;
  logic             missing;
  logic [7:0]       dropped_count;
  logic [7:0]       malformed_count;
  logic [7:0]       first_missing;

  logic             refill_pending;
  logic             head_was_summary;
  logic             head_was_last;
  logic             head_was_collided;

  logic             refilled;
  logic [2:0]       read_index;
  logic [3:0]       stored_now;
  logic [3:0]       level_now;
  logic             summary_now;
  logic             need_summary;
  logic             push_summary;
  logic             push_report;
  logic             push;
  logic             store_empty;
  logic             push_to_head;
  logic             push_to_store;
  logic             refill;
  logic             load_if_ready;
  logic             load_if_waiting;
  logic [63:0]      head_candidate;
  logic [63:0]      head_if_ready;
  logic [63:0]      head_if_waiting;
  logic             missing_event;
  logic [63:0]      summary_word;
  logic [63:0]      push_word;

  // mac_ready drives only the head stage. The other registers leave out the take of the previous cycle,
  // which taken records, and the values below add it back, so every output keeps its cycle.
  assign refilled = taken & refill_pending;
  assign read_index = read_pointer + {2'd0, refilled};
  assign stored_now = stored - {3'd0, refilled};
  assign level_now = level - {3'd0, taken};
  assign summary_now = summary_pushed | (summary_queued & ~(taken & head_was_summary));

  // a zone's first report waits until the summary of missing zones is queued
  assign need_summary = report_first & missing & ~summary_sent;
  assign report_ready = ~need_summary & ((level_now - {3'd0, summary_now}) < 4'd8);
  assign push_summary = report_valid & need_summary & ~summary_now;
  assign push_report = report_valid & report_ready;
  assign push = push_summary | push_report;

  assign summary_word = {2'd2, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0, first_missing, dropped_count, malformed_count, 31'd0};
  assign push_word = push_summary ? summary_word : report_data;

  // output register ahead of a ring of eight
  assign store_empty = stored_now == 4'd0;
  assign push_to_head = push & store_empty & ~head_valid;
  assign push_to_store = push & ~push_to_head;
  assign refill = ~store_empty & ~head_valid;

  assign head_candidate = push_to_head ? push_word : store[read_index];
  assign load_if_ready = head_valid ? ~store_empty : push_to_head | refill;
  assign load_if_waiting = ~head_valid & (push_to_head | refill);
  assign head_if_ready = load_if_ready ? head_candidate : head;
  assign head_if_waiting = load_if_waiting ? head_candidate : head;

  report_head u_head (
    .clk              (clk),
    .rst              (rst),
    .mac_ready        (mac_ready),
    .head_if_ready    (head_if_ready),
    .head_if_waiting  (head_if_waiting),
    .valid_if_ready   (load_if_ready),
    .valid_if_waiting (head_valid | load_if_waiting),
    .head             (head),
    .head_valid       (head_valid),
    .taken            (taken)
  );

  always_ff @(posedge clk) begin
    if (push_to_store) begin
      store[write_pointer] <= push_word;
    end
  end

  // queue state, without the take of this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      level <= 4'd0;
      refill_pending <= 1'b0;
      summary_queued <= 1'b0;
      summary_pushed <= 1'b0;
      summary_sent <= 1'b0;
      head_was_summary <= 1'b0;
      head_was_last <= 1'b0;
      head_was_collided <= 1'b0;
    end else begin
      if (push_to_store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      read_pointer <= read_index + {2'd0, refill};
      stored <= stored_now + {3'd0, push_to_store} - {3'd0, refill};
      level <= level_now + {3'd0, push};
      refill_pending <= head_valid & ~store_empty;
      summary_queued <= summary_now;
      summary_pushed <= push_summary;
      if (push_summary) begin
        summary_sent <= 1'b1;
      end else if (push_report) begin
        summary_sent <= 1'b0;
      end
      head_was_summary <= head[63:62] == 2'd2;
      head_was_last <= head[61] & (head[63:62] != 2'd2);
      head_was_collided <= (head[63:62] == 2'd0) & head[58];
    end
  end

  assign zone_reported = taken & head_was_last;
  assign zone_collided = taken & head_was_collided;

  // missing zones since the last summary
  assign missing_event = zone_dropped | zone_malformed;

  always_ff @(posedge clk) begin
    if (rst) begin
      missing <= 1'b0;
      dropped_count <= 8'd0;
      malformed_count <= 8'd0;
    end else if (push_summary) begin
      missing <= missing_event;
      dropped_count <= {7'd0, zone_dropped};
      malformed_count <= {7'd0, zone_malformed};
    end else if (missing_event) begin
      missing <= 1'b1;
      if (zone_dropped && dropped_count != 8'd255) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (zone_malformed && malformed_count != 8'd255) begin
        malformed_count <= malformed_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (missing_event && (push_summary || !missing)) begin
      first_missing <= zone_missing_seq;
    end
  end

  assign mac_data = head;
  assign mac_valid = head_valid;
  assign queue_level = level_now;

endmodule
