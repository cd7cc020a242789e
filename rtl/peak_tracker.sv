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

  logic             current_valid;
  logic [9:0]       current_bin;
  logic [23:0]      current_power;
  logic             current_peak;

  logic [7:0][9:0]  list_bin;
  logic [7:0][23:0] list_power;
  logic [7:0]       list_collided;
  logic [7:0]       list_valid;

  // three copies of the select state, one per group of loads
  logic             window_update;
  logic [7:0]       window_hit;
  logic [7:0]       window_greater_equal;
  logic [7:0]       window_slot;
  logic             entry_update;
  logic [7:0]       entry_hit;
  logic [7:0]       entry_greater_equal;
  logic [7:0]       entry_reference_reach;
  logic             power_update;
  logic [7:0]       power_hit;
  logic [7:0]       power_greater_equal;

  logic [7:0]       entry_take_new;
  logic [7:0]       entry_take_previous;
  logic [7:0]       entry_keep;
  logic [7:0]       power_take_new;
  logic [7:0]       power_take_previous;
  logic [7:0]       power_keep;

  logic             replacing;
  logic             inserting;
  logic             entering;
  logic [7:0]       replaced;
  logic [7:0]       next_position;
  logic             next_update;
  logic [7:0][9:0]  feed_bin;
  logic [7:0]       feed_valid;
  logic [7:0]       early_hit;
  logic [7:0]       early_greater_equal;
  logic [7:0]       early_reference_reach;
  logic             early_greater_equal_current;
  logic             early_reference_reach_current;
  logic [7:0]       previous_early_greater_equal;
  logic [7:0]       previous_early_reference_reach;
  logic [7:0]       next_greater_equal;
  logic [7:0]       next_reference_reach;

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

  // Compares are written as trees, because synthesis builds a plain compare as a ripple chain wherever its
  // estimate shows time to spare, and at placement that chain misses the clock.
  function automatic logic at_least(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] greater;
    logic [23:0] equal;
    greater = left & ~right;
    equal = ~(left ^ right);
    for (int span = 1; span < 24; span = 2 * span) begin
      for (int i = 0; i + span < 24; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    at_least = greater[0] | equal[0];
  endfunction

  // registered bin
  always_ff @(posedge clk) begin
    current_bin <= bin;
    current_power <= bin_power;
    current_peak <= bin_peak;
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      current_valid <= 1'b0;
      window_update <= 1'b0;
      entry_update <= 1'b0;
      power_update <= 1'b0;
    end else begin
      current_valid <= bin_valid;
      window_update <= next_update;
      entry_update <= next_update;
      power_update <= next_update;
    end
  end

  // insertion select, once per copy
  tracker_select u_entry_select (
    .update        (entry_update),
    .hit           (entry_hit),
    .greater_equal (entry_greater_equal),
    .take_new      (entry_take_new),
    .take_previous (entry_take_previous)
  );

  tracker_select u_power_select (
    .update        (power_update),
    .hit           (power_hit),
    .greater_equal (power_greater_equal),
    .take_new      (power_take_new),
    .take_previous (power_take_previous)
  );

  assign entry_keep = ~entry_take_new & ~entry_take_previous;
  assign power_keep = ~power_take_new & ~power_take_previous;

  // early window test of the arriving bin
  // A bin can hit only the entry that the bin before it hit, or that bin itself once it has entered the list,
  // so the window sees the entering bin in its registered slot and the replaced entry left out.
  assign replacing = |(window_hit & ~window_greater_equal);
  assign inserting = ~(|window_hit) & ~window_greater_equal[7];
  assign entering = window_update & (replacing | inserting);
  assign replaced = {8{window_update}} & window_hit & ~window_greater_equal;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      feed_bin[i] = window_slot[i] ? current_bin : list_bin[i];
      feed_valid[i] = window_slot[i] ? entering : (list_valid[i] & ~replaced[i]);
    end
  end

  collision_window u_window (
    .bin         (bin),
    .entry_bins  (feed_bin),
    .entry_valid (feed_valid),
    .window      (window),
    .wrap        (wrap),
    .hit         (early_hit)
  );

  // early power compares against the list and the current bin
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      early_greater_equal[i] = list_valid[i] & (list_power[i] >= bin_power);
      early_reference_reach[i] = bin_reference >= list_power[i];
    end
  end

  assign early_greater_equal_current = current_power >= bin_power;
  assign early_reference_reach_current = bin_reference >= current_power;
  assign previous_early_greater_equal = {early_greater_equal[6:0], 1'b0};
  assign previous_early_reference_reach = {early_reference_reach[6:0], 1'b0};

  // compares follow the entries that move
  assign next_greater_equal = ({8{early_greater_equal_current}} & entry_take_new) | (previous_early_greater_equal & entry_take_previous) | (early_greater_equal & entry_keep);
  assign next_reference_reach = ({8{early_reference_reach_current}} & entry_take_new) | (previous_early_reference_reach & entry_take_previous) | (early_reference_reach & entry_keep);
  assign next_update = bin_valid & bin_over;
  assign next_position = {next_greater_equal[6:0], 1'b1} & ~next_greater_equal;

  // no reset, as these act only through the update bits
  always_ff @(posedge clk) begin
    window_hit <= early_hit;
    window_greater_equal <= next_greater_equal;
    window_slot <= {8{next_update}} & next_position;
    entry_hit <= early_hit;
    entry_greater_equal <= next_greater_equal;
    entry_reference_reach <= next_reference_reach;
    power_hit <= early_hit;
    power_greater_equal <= next_greater_equal;
  end

  // rival power of the last entry to enter
  // A bin can hit only the last entry to enter, so one register holds its rival power, and the entry's own power
  // and local maximum flag are that bin's. A replacement judges the collided flag against the new power, so a
  // mark made against a weaker power does not travel to the peak.
  assign hit_any = |entry_hit;
  assign touching = entry_update & hit_any;
  assign marking = touching & current_peak & ~|(entry_hit & ~entry_greater_equal);
  assign replacing_hit = entry_update & |(entry_hit & ~entry_greater_equal);
  assign inserting_new = entry_update & ~hit_any & ~entry_greater_equal[7];
  assign entering_new = replacing_hit | inserting_new;
  assign joined_power = (rival_valid & ~(entered_peak & at_least(entered_power, rival_power))) ? rival_power : entered_power;
  assign marked_power = (rival_valid & at_least(rival_power, current_power)) ? rival_power : current_power;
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

  assign inherited_collided = hit_any & ((rival_valid & at_least(rival_reference, current_power)) | (entered_peak & at_least(entered_reference, current_power)));

  // entry multiplexers
  assign mark = {8{entry_update & current_peak}} & entry_hit & entry_greater_equal & entry_reference_reach;
  assign previous_bin = {list_bin[6:0], 10'd0};
  assign previous_power = {list_power[6:0], 24'd0};
  assign previous_collided = {list_collided[6:0], 1'b0};
  assign previous_valid = {list_valid[6:0], 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      list_bin[i] <= ({10{entry_take_new[i]}} & current_bin) | ({10{entry_take_previous[i]}} & previous_bin[i]) | ({10{entry_keep[i]}} & list_bin[i]);
      list_power[i] <= ({24{power_take_new[i]}} & current_power) | ({24{power_take_previous[i]}} & previous_power[i]) | ({24{power_keep[i]}} & list_power[i]);
      list_collided[i] <= (entry_take_new[i] & inherited_collided) | (entry_take_previous[i] & previous_collided[i]) | (entry_keep[i] & (list_collided[i] | mark[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      list_valid <= 8'd0;
    end else begin
      list_valid <= entry_take_new | (entry_take_previous & previous_valid) | (entry_keep & list_valid);
    end
  end

  assign entry_bins = list_bin;
  assign entry_powers = list_power;
  assign entry_collided = list_collided;
  assign entry_valid = list_valid;

  // the early window test needs each bin to follow the previous one
  always_ff @(posedge clk) begin
    if (!rst && !clear && bin_valid && current_valid) begin
      assert (bin == current_bin + 10'd1);
    end
    if (!rst && !clear && bin_valid) begin
      assert ($onehot0(early_hit));
    end
  end

endmodule
