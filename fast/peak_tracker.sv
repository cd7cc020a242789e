module peak_tracker (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             bin_valid,
  input  logic [9:0]       bin,
  input  logic [23:0]      bin_power,
  input  logic             bin_over,
  input  logic             bin_peak,
  input  logic [23:0]      bin_reference,
  input  logic [1:0][9:0]  next_bin,
  input  logic [1:0][23:0] next_power,
  input  logic [1:0][23:0] next_reference,
  input  logic [3:0]       window,
  input  logic [2:0]       coll_shift,
  input  logic             wrap,
  output logic [79:0]      entry_bins,
  output logic [191:0]     entry_powers,
  output logic [7:0]       entry_collided,
  output logic [7:0]       entry_valid
);

  logic             current_valid;
  logic [9:0]       current_bin;
  logic [9:0]       window_bin;
  logic [23:0]      current_power;
  logic             current_peak;

  logic [7:0][9:0]  list_bin;
  logic [7:0][9:0]  window_list_bin;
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
  logic [7:0]       entry_moving;
  logic [7:0]       entry_greater_equal;
  logic [7:0]       entry_reference_reach;
  logic             power_update;
  logic [7:0]       power_moving;
  logic [7:0]       power_greater_equal;

  logic [7:0]       entry_take_new;
  logic [7:0]       entry_take_previous;
  logic [7:0]       entry_keep;
  logic [7:0]       power_take_new;
  logic [7:0]       power_take_previous;
  logic [7:0]       power_keep;
  logic [7:0]       last_take_new;
  logic [7:0]       last_take_previous;
  logic [7:0]       last_keep;

  // tests of the next bin, registered as it arrives
  logic [7:0]       next_head_hit;
  logic [7:0]       next_tail_hit;
  logic [7:0]       next_near_hit;
  logic [7:0]       arriving_hit;
  logic             arriving_hit_last;
  logic             arriving_hit_current;
  logic [7:0]       arriving_greater_equal;
  logic [7:0]       arriving_reference_reach;
  logic             arriving_greater_equal_last;
  logic             arriving_reference_reach_last;
  logic             arriving_greater_equal_current;
  logic             arriving_reference_reach_current;

  logic             replacing;
  logic             inserting;
  logic             entering;
  logic [7:0]       replaced;
  logic [7:0]       list_hit;
  logic [7:0]       early_hit;
  logic [7:0]       early_greater_equal;
  logic [7:0]       early_reference_reach;
  logic [7:0]       previous_arriving_hit;
  logic [7:0]       previous_arriving_greater_equal;
  logic [7:0]       previous_arriving_reference_reach;
  logic [7:0]       previous_early_greater_equal;
  logic [7:0]       previous_early_reference_reach;
  logic [7:0]       next_greater_equal;
  logic [7:0]       next_reference_reach;
  (* keep *) logic [3:0] hit_pair;
  (* keep *) logic [1:0] hit_quad;
  logic [7:0]       next_moving;
  logic [7:0]       next_position;
  logic             next_update;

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
  logic [7:0][9:0]  previous_window_bin;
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
    return greater[0] | equal[0];
  endfunction

  // registered bin
  always_ff @(posedge clk) begin
    current_bin <= bin;
    window_bin <= bin;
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
  // A replaced entry moves up from its own place and an inserted one pushes the tail down, so an entry moves
  // when the hit is at or behind it, or when there is no hit. That is registered as the moving bits.
  assign entry_take_new = {8{entry_update}} & {entry_greater_equal[6:0], 1'b1} & ~entry_greater_equal & entry_moving;
  assign entry_take_previous = {8{entry_update}} & ~{entry_greater_equal[6:0], 1'b1} & entry_moving;
  assign entry_keep = ~entry_take_new & ~entry_take_previous;
  assign power_take_new = {8{power_update}} & {power_greater_equal[6:0], 1'b1} & ~power_greater_equal & power_moving;
  assign power_take_previous = {8{power_update}} & ~{power_greater_equal[6:0], 1'b1} & power_moving;
  assign power_keep = ~power_take_new & ~power_take_previous;

  // window tests and power compares of the next bin
  // The next bin is tested a cycle ahead against the list, the current bin and the arriving bin, and the
  // results follow the entries that move at the update between. A clear empties the list at the same edge,
  // so the compares that need a valid entry are cleared with it. The window settings hold through a pass.
  // Each copy of the next bin's number drives about half of the tests.
  collision_window u_window (
    .bin         (next_bin[0]),
    .entry_bins  ({40'd0, window_list_bin[3:0]}),
    .entry_valid (8'h0f),
    .window      (window),
    .wrap        (wrap),
    .hit         (next_head_hit)
  );

  collision_window u_tail_window (
    .bin         (next_bin[1]),
    .entry_bins  ({40'd0, window_list_bin[7:4]}),
    .entry_valid (8'h0f),
    .window      (window),
    .wrap        (wrap),
    .hit         (next_tail_hit)
  );

  collision_window u_near_window (
    .bin         (next_bin[1]),
    .entry_bins  ({60'd0, bin, window_bin}),
    .entry_valid (8'b00000011),
    .window      (window),
    .wrap        (wrap),
    .hit         (next_near_hit)
  );

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      arriving_greater_equal <= 8'd0;
      arriving_greater_equal_last <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        arriving_greater_equal[i] <= list_valid[i] & at_least(list_power[i], next_power[i / 4]);
      end
      arriving_greater_equal_last <= at_least(current_power, next_power[1]);
    end
  end

  // each copy of the next bin's power and reference drives half of the compares
  always_ff @(posedge clk) begin
    arriving_hit <= {next_tail_hit[3:0], next_head_hit[3:0]};
    arriving_hit_last <= next_near_hit[0];
    arriving_hit_current <= next_near_hit[1];
    for (int i = 0; i < 8; i++) begin
      arriving_reference_reach[i] <= at_least(next_reference[i / 4], list_power[i]);
    end
    arriving_reference_reach_last <= at_least(next_reference[1], current_power);
    arriving_greater_equal_current <= at_least(bin_power, next_power[1]);
    arriving_reference_reach_current <= at_least(next_reference[1], bin_power);
    last_take_new <= entry_take_new;
    last_take_previous <= entry_take_previous;
  end

  assign last_keep = ~last_take_new & ~last_take_previous;
  assign previous_arriving_hit = {arriving_hit[6:0], 1'b0};
  assign previous_arriving_greater_equal = {arriving_greater_equal[6:0], 1'b0};
  assign previous_arriving_reference_reach = {arriving_reference_reach[6:0], 1'b0};
  assign list_hit = ({8{arriving_hit_last}} & last_take_new) | (previous_arriving_hit & last_take_previous) | (arriving_hit & last_keep);
  assign early_greater_equal = ({8{arriving_greater_equal_last}} & last_take_new) | (previous_arriving_greater_equal & last_take_previous) | (arriving_greater_equal & last_keep);
  assign early_reference_reach = ({8{arriving_reference_reach_last}} & last_take_new) | (previous_arriving_reference_reach & last_take_previous) | (arriving_reference_reach & last_keep);

  // early window test of the arriving bin
  // A bin can hit only the entry that the bin before it hit, or that bin itself once it has entered the list,
  // so the window sees the entering bin in its registered slot and the replaced entry left out.
  assign replacing = |(window_hit & ~window_greater_equal);
  assign inserting = ~(|window_hit) & ~window_greater_equal[7];
  assign entering = window_update & (replacing | inserting);
  assign replaced = {8{window_update}} & window_hit & ~window_greater_equal;
  assign early_hit = (list_hit & list_valid & ~replaced & ~window_slot) | ({8{entering & arriving_hit_current}} & window_slot);

  // An entry moves when the hit is at or behind it, or when there is none. The ORs of pairs and quads are kept
  // nets, because synthesis otherwise shares the eight ORs as one chain.
  assign hit_pair = {early_hit[7] | early_hit[6], early_hit[5] | early_hit[4], early_hit[3] | early_hit[2], early_hit[1] | early_hit[0]};
  assign hit_quad = {hit_pair[3] | hit_pair[2], hit_pair[1] | hit_pair[0]};
  assign next_moving[7] = early_hit[7] | ~(|hit_quad);
  assign next_moving[6] = hit_pair[3] | ~(|hit_quad);
  assign next_moving[5] = early_hit[5] | hit_pair[3] | ~(|hit_quad);
  assign next_moving[4] = hit_quad[1] | ~hit_quad[0];
  assign next_moving[3] = early_hit[3] | hit_quad[1] | ~hit_quad[0];
  assign next_moving[2] = hit_pair[1] | hit_quad[1] | ~hit_quad[0];
  assign next_moving[1] = early_hit[1] | hit_pair[1] | hit_quad[1] | ~hit_quad[0];
  assign next_moving[0] = 1'b1;

  // compares follow the entries that move
  assign previous_early_greater_equal = {early_greater_equal[6:0], 1'b0};
  assign previous_early_reference_reach = {early_reference_reach[6:0], 1'b0};
  assign next_greater_equal = ({8{arriving_greater_equal_current}} & entry_take_new) | (previous_early_greater_equal & entry_take_previous) | (early_greater_equal & entry_keep);
  assign next_reference_reach = ({8{arriving_reference_reach_current}} & entry_take_new) | (previous_early_reference_reach & entry_take_previous) | (early_reference_reach & entry_keep);
  assign next_update = bin_valid & bin_over;
  assign next_position = {next_greater_equal[6:0], 1'b1} & ~next_greater_equal;

  // no reset, as these act only through the update bits
  always_ff @(posedge clk) begin
    window_hit <= early_hit;
    window_greater_equal <= next_greater_equal;
    window_slot <= {8{next_update}} & next_position;
    entry_hit <= early_hit;
    entry_moving <= next_moving;
    entry_greater_equal <= next_greater_equal;
    entry_reference_reach <= next_reference_reach;
    power_moving <= next_moving;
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

  // entry multiplexers, with a copy of the bins for the window tests alone
  assign mark = {8{entry_update & current_peak}} & entry_hit & entry_greater_equal & entry_reference_reach;
  assign previous_bin = {list_bin[6:0], 10'd0};
  assign previous_window_bin = {window_list_bin[6:0], 10'd0};
  assign previous_power = {list_power[6:0], 24'd0};
  assign previous_collided = {list_collided[6:0], 1'b0};
  assign previous_valid = {list_valid[6:0], 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      list_bin[i] <= ({10{entry_take_new[i]}} & current_bin) | ({10{entry_take_previous[i]}} & previous_bin[i]) | ({10{entry_keep[i]}} & list_bin[i]);
      window_list_bin[i] <= ({10{entry_take_new[i]}} & window_bin) | ({10{entry_take_previous[i]}} & previous_window_bin[i]) | ({10{entry_keep[i]}} & window_list_bin[i]);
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
