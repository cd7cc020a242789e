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
  output logic [3:0]  queue_level
);

  logic [63:0]      head;
  logic             head_valid;
  logic [7:0][63:0] store;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       stored;
  logic [3:0]       level;
  logic             summary_queued;
  logic             summary_sent;
  logic             missing;
  logic [7:0]       dropped_count;
  logic [7:0]       malformed_count;
  logic [7:0]       first_missing;

  logic             need_summary;
  logic             push_summary;
  logic             push_report;
  logic             push;
  logic             pop;
  logic             store_empty;
  logic             push_to_head;
  logic             push_to_store;
  logic             refill;
  logic             missing_event;
  logic [63:0]      summary_word;
  logic [63:0]      push_word;

  // a zone's first report waits until the summary of missing zones is queued
  assign need_summary = report_first & missing & ~summary_sent;
  assign report_ready = ~need_summary & ((level - {3'd0, summary_queued}) < 4'd8);
  assign push_summary = report_valid & need_summary & ~summary_queued;
  assign push_report = report_valid & report_ready;
  assign push = push_summary | push_report;
  assign pop = head_valid & mac_ready;

  assign summary_word = {2'd2, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0, first_missing, dropped_count, malformed_count, 31'd0};
  assign push_word = push_summary ? summary_word : report_data;

  // output register ahead of a ring of eight
  // mac_ready reaches the head and the read side only, never the ring's write enables
  assign store_empty = stored == 4'd0;
  assign push_to_head = push & store_empty & ~head_valid;
  assign push_to_store = push & ~push_to_head;
  assign refill = ~store_empty & (pop | ~head_valid);

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head <= push_word;
    end else if (refill) begin
      head <= store[read_pointer];
    end
    if (push_to_store) begin
      store[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      level <= 4'd0;
      summary_queued <= 1'b0;
      summary_sent <= 1'b0;
      zone_reported <= 1'b0;
    end else begin
      if (push_to_head || refill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (push_to_store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + {3'd0, push_to_store} - {3'd0, refill};
      level <= level + {3'd0, push} - {3'd0, pop};
      if (push_summary) begin
        summary_queued <= 1'b1;
      end else if (pop && head[63:62] == 2'd2) begin
        summary_queued <= 1'b0;
      end
      if (push_summary) begin
        summary_sent <= 1'b1;
      end else if (push_report) begin
        summary_sent <= 1'b0;
      end
      zone_reported <= pop & head[61] & (head[63:62] != 2'd2);
    end
  end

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
  assign queue_level = level;

endmodule
