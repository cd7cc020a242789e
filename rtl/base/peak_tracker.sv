module peak_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         bin_valid,
  input  logic [9:0]   bin,
  input  logic [23:0]  bin_power,
  input  logic         bin_over,
  input  logic         bin_peak,
  input  logic [23:0]  bin_reference,
  input  logic [3:0]   window,
  input  logic [2:0]   coll_shift,
  input  logic         wrap,
  output logic [79:0]  entry_bins,
  output logic [191:0] entry_powers,
  output logic [7:0]   entry_collided,
  output logic [7:0]   entry_valid
);

  logic             current_update;
  logic [9:0]       current_bin;
  logic [23:0]      current_power;
  logic             current_peak;
  logic [23:0]      current_reference;

  logic [7:0][9:0]  list_bin;
  logic [7:0][23:0] list_power;
  logic [7:0]       list_collided;
  logic [7:0]       list_valid;

  logic [7:0]       hit;
  logic [7:0]       greater_equal;
  logic [7:0]       reference_reach;
  logic [7:0]       take_new;
  logic [7:0]       take_previous;
  logic [7:0]       keep;
  logic [7:0]       mark;
  logic             inherited_collided;

  logic [23:0]      entered_power;
  logic             entered_peak;
  logic [23:0]      rival_power;
  logic             rival_valid;
  logic             hit_any;
  logic             touching;
  logic             marking;
  logic             replacing_hit;
  logic             inserting_new;
  logic             entering_new;
  logic [23:0]      joined_power;
  logic [23:0]      marked_power;
  logic [6:0]       rival_exponent;
  logic [23:0]      rival_reference;
  logic [6:0]       entered_exponent;
  logic [23:0]      entered_reference;

  logic [7:0][9:0]  previous_bin;
  logic [7:0][23:0] previous_power;
  logic [7:0]       previous_collided;
  logic [7:0]       previous_valid;

  // registered bin
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      current_update <= 1'b0;
    end else begin
      current_update <= bin_valid & bin_over;
    end
  end

  always_ff @(posedge clk) begin
    current_bin <= bin;
    current_power <= bin_power;
    current_peak <= bin_peak;
    current_reference <= bin_reference;
  end

  // window tests and power compares
  collision_window u_window (
    .bin         (current_bin),
    .entry_bins  (list_bin),
    .entry_valid (list_valid),
    .window      (window),
    .wrap        (wrap),
    .hit         (hit)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      greater_equal[i] = list_valid[i] & (list_power[i] >= current_power);
      reference_reach[i] = current_reference >= list_power[i];
    end
  end

  // insertion select
  tracker_select u_select (
    .update        (current_update),
    .hit           (hit),
    .greater_equal (greater_equal),
    .take_new      (take_new),
    .take_previous (take_previous)
  );

  assign keep = ~take_new & ~take_previous;
  assign mark = {8{current_update & current_peak}} & hit & greater_equal & reference_reach;

  // rival power of the last entry to enter
  // A bin can hit only the last entry to enter, so one register holds its rival power, and the entry's own power
  // and local maximum flag are that bin's. A replacement judges the collided flag against the new power, so a
  // mark made against a weaker power does not travel to the peak.
  assign hit_any = |hit;
  assign touching = current_update & hit_any;
  assign marking = touching & current_peak & ~|(hit & ~greater_equal);
  assign replacing_hit = current_update & |(hit & ~greater_equal);
  assign inserting_new = current_update & ~hit_any & ~greater_equal[7];
  assign entering_new = replacing_hit | inserting_new;
  assign joined_power = (rival_valid & ~(entered_peak & entered_power >= rival_power)) ? rival_power : entered_power;
  assign marked_power = (rival_valid & rival_power >= current_power) ? rival_power : current_power;
  assign rival_exponent = {1'b0, rival_power[23:18]} + {4'd0, coll_shift};
  assign rival_reference = rival_exponent[6] ? 24'hffffff : {rival_exponent[5:0], rival_power[17:0]};
  assign entered_exponent = {1'b0, entered_power[23:18]} + {4'd0, coll_shift};
  assign entered_reference = entered_exponent[6] ? 24'hffffff : {entered_exponent[5:0], entered_power[17:0]};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rival_valid <= 1'b0;
      entered_peak <= 1'b0;
    end else begin
      if (replacing_hit) begin
        rival_valid <= rival_valid | entered_peak;
      end else if (marking) begin
        rival_valid <= 1'b1;
      end else if (inserting_new) begin
        rival_valid <= 1'b0;
      end
      if (entering_new) begin
        entered_peak <= current_peak;
      end
    end
  end

  // no reset, as these act only through rival_valid and entered_peak
  always_ff @(posedge clk) begin
    if (replacing_hit) begin
      rival_power <= joined_power;
    end else if (marking) begin
      rival_power <= marked_power;
    end
    if (entering_new) begin
      entered_power <= current_power;
    end
  end

  assign inherited_collided = hit_any & ((rival_valid & rival_reference >= current_power) | (entered_peak & entered_reference >= current_power));

  // entry multiplexers
  assign previous_bin = {list_bin[6:0], 10'd0};
  assign previous_power = {list_power[6:0], 24'd0};
  assign previous_collided = {list_collided[6:0], 1'b0};
  assign previous_valid = {list_valid[6:0], 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      list_bin[i] <= ({10{take_new[i]}} & current_bin) | ({10{take_previous[i]}} & previous_bin[i]) | ({10{keep[i]}} & list_bin[i]);
      list_power[i] <= ({24{take_new[i]}} & current_power) | ({24{take_previous[i]}} & previous_power[i]) | ({24{keep[i]}} & list_power[i]);
      list_collided[i] <= (take_new[i] & inherited_collided) | (take_previous[i] & previous_collided[i]) | (keep[i] & (list_collided[i] | mark[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      list_valid <= 8'd0;
    end else begin
      list_valid <= take_new | (take_previous & previous_valid) | (keep & list_valid);
    end
  end

  // the search order leaves a bin inside one window at most
  always_ff @(posedge clk) begin
    if (!rst && current_update) begin
      assert ($onehot0(hit));
    end
  end

  assign entry_bins = list_bin;
  assign entry_powers = list_power;
  assign entry_collided = list_collided;
  assign entry_valid = list_valid;

endmodule
