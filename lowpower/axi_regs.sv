module axi_regs (
  input  logic             s_axi_aclk,
  input  logic             axi_rst,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [12:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [12:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             irq,
  output logic             ctrl_enable,
  output logic             ctrl_wrap,
  output logic [1:0][9:0]  map_last_bin,
  output logic [1:0][2:0]  map_symbol_log2,
  output logic [1:0][9:0]  map_search_start,
  output logic [1:0][10:0] map_search_length,
  output logic [1:0][9:0]  map_noise_start,
  output logic [1:0][3:0]  map_noise_log2,
  output logic [1:0][15:0] map_threshold,
  output logic [1:0][3:0]  map_window,
  output logic [1:0][2:0]  map_collision_shift,
  input  logic             status_accumulating,
  input  logic             status_busy,
  input  logic [3:0]       status_queue_level,
  input  logic [7:0]       status_next_sequence,
  input  logic             event_reported,
  input  logic             event_dropped,
  input  logic             event_malformed,
  input  logic             event_late,
  input  logic             event_collided,
  input  logic [1:0]       preamble_busy,
  output logic             preamble_next,
  output logic             preamble_enable,
  output logic             preamble_write,
  output logic [9:0]       preamble_address,
  output logic [7:0]       preamble_write_data,
  input  logic [7:0]       preamble_read_data
);

  localparam logic [10:0] CTRL_WORD = 11'h000;
  localparam logic [10:0] STATUS_WORD = 11'h001;
  localparam logic [10:0] IRQ_STATUS_WORD = 11'h002;
  localparam logic [10:0] IRQ_ENABLE_WORD = 11'h003;
  localparam logic [6:0]  MAP_BLOCK = 7'h04;

  logic        aw_full;
  logic        w_full;
  logic [10:0] aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_memory;
  logic        ar_full;
  logic [10:0] ar_word;
  logic        read_memory;
  logic        read_wait;
  logic        read_capture;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        ar_take;
  logic        r_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic        write_pending;
  logic        write_to_memory;
  logic        write_held;
  logic        read_pending;
  logic        read_from_memory;
  logic        read_claims_port;
  logic        write_claims_port;
  logic        write_register;
  logic        write_finish;
  logic        read_register;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [31:0] read_image;

  // channel handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign r_done = s_axi_rvalid & s_axi_rready;
  assign aw_full_next = (aw_full | aw_take) & ~b_done;
  assign w_full_next = (w_full | w_take) & ~b_done;
  assign ar_full_next = (ar_full | ar_take) & ~r_done;

  // write decision, once address and data are both in
  assign write_pending = aw_full & w_full & ~s_axi_bvalid & ~write_memory;
  assign write_to_memory = aw_word[10];
  assign write_held = write_pending & write_to_memory & preamble_busy[aw_word[9]];
  assign write_register = write_pending & ~write_to_memory;
  assign write_claims_port = write_pending & write_to_memory & ~write_held & ~read_claims_port;
  assign write_finish = write_register | write_memory | (write_claims_port & ~w_strb[0]);

  // read decision, ahead of a write for the memory port
  assign read_pending = ar_full & ~s_axi_rvalid & ~read_memory & ~read_wait & ~read_capture;
  assign read_from_memory = ar_word[10];
  assign read_claims_port = read_pending & read_from_memory;
  assign read_register = read_pending & ~read_from_memory;

  // the memory port's access of the next cycle, for its clock gate
  assign preamble_next = read_claims_port | (write_claims_port & w_strb[0]);

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_memory <= 1'b0;
      read_memory <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      preamble_enable <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axi_awready <= ~aw_full_next;
      s_axi_wready <= ~w_full_next;
      s_axi_arready <= ~ar_full_next;
      if (write_finish) begin
        s_axi_bvalid <= 1'b1;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_register | read_capture) begin
        s_axi_rvalid <= 1'b1;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
      write_memory <= write_claims_port & w_strb[0];
      read_memory <= read_claims_port;
      read_wait <= read_memory;
      read_capture <= read_wait;
      preamble_enable <= preamble_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[12:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[12:2];
    end
  end

  // preamble memory port
  always_ff @(posedge s_axi_aclk) begin
    preamble_write <= ~read_claims_port;
    preamble_address <= read_claims_port ? ar_word[9:0] : aw_word[9:0];
    preamble_write_data <= w_data[7:0];
  end

  // read data
  always_comb begin
    read_image = 32'd0;
    if (ar_word == CTRL_WORD) begin
      read_image[0] = ctrl_enable;
      read_image[1] = ctrl_wrap;
    end
    if (ar_word == STATUS_WORD) begin
      read_image[0] = status_accumulating;
      read_image[1] = status_busy;
      read_image[2] = write_held;
      read_image[6:3] = status_queue_level;
      read_image[15:8] = status_next_sequence;
    end
    if (ar_word == IRQ_STATUS_WORD) begin
      read_image[4:0] = irq_status;
    end
    if (ar_word == IRQ_ENABLE_WORD) begin
      read_image[4:0] = irq_enable;
    end
    if (ar_word[10:4] == MAP_BLOCK) begin
      case (ar_word[2:0])
        3'd0: begin
          read_image[9:0] = map_last_bin[ar_word[3]];
          read_image[18:16] = map_symbol_log2[ar_word[3]];
        end
        3'd1: begin
          read_image[9:0] = map_search_start[ar_word[3]];
          read_image[26:16] = map_search_length[ar_word[3]];
        end
        3'd2: begin
          read_image[9:0] = map_noise_start[ar_word[3]];
          read_image[19:16] = map_noise_log2[ar_word[3]];
        end
        3'd3: begin
          read_image[15:0] = map_threshold[ar_word[3]];
        end
        3'd4: begin
          read_image[3:0] = map_window[ar_word[3]];
          read_image[10:8] = map_collision_shift[ar_word[3]];
        end
        default: begin
          read_image = 32'd0;
        end
      endcase
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_register) begin
      s_axi_rdata <= read_image;
    end else if (read_capture) begin
      s_axi_rdata <= {24'd0, preamble_read_data};
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // control and interrupt registers
  // the collision event counts only while its enable is set, so that revision B's behaviour stays with the enable clear
  assign irq_events = {event_collided & irq_enable[4], event_late, event_malformed, event_dropped, event_reported};

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_wrap <= 1'b0;
      irq_enable <= 5'd0;
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      if (write_register & (aw_word == CTRL_WORD) & w_strb[0]) begin
        ctrl_enable <= w_data[0];
        ctrl_wrap <= w_data[1];
      end
      if (write_register & (aw_word == IRQ_ENABLE_WORD) & w_strb[0]) begin
        irq_enable <= w_data[4:0];
      end
      if (write_register & (aw_word == IRQ_STATUS_WORD) & w_strb[0]) begin
        irq_status <= (irq_status & ~w_data[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // zone maps, one block of five registers a kind
  for (genvar kind = 0; kind < 2; kind++) begin : g_map
    logic block_write;

    assign block_write = write_register & (aw_word[10:4] == MAP_BLOCK) & (aw_word[3] == kind[0]);

    always_ff @(posedge s_axi_aclk) begin
      if (axi_rst) begin
        map_last_bin[kind] <= 10'd0;
        map_symbol_log2[kind] <= 3'd0;
        map_search_start[kind] <= 10'd0;
        map_search_length[kind] <= 11'd0;
        map_noise_start[kind] <= 10'd0;
        map_noise_log2[kind] <= 4'd0;
        map_threshold[kind] <= 16'd0;
        map_window[kind] <= 4'd0;
        map_collision_shift[kind] <= 3'd0;
      end else if (block_write) begin
        case (aw_word[2:0])
          3'd0: begin
            if (w_strb[0]) begin
              map_last_bin[kind][7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              map_last_bin[kind][9:8] <= w_data[9:8];
            end
            if (w_strb[2]) begin
              map_symbol_log2[kind] <= w_data[18:16];
            end
          end
          3'd1: begin
            if (w_strb[0]) begin
              map_search_start[kind][7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              map_search_start[kind][9:8] <= w_data[9:8];
            end
            if (w_strb[2]) begin
              map_search_length[kind][7:0] <= w_data[23:16];
            end
            if (w_strb[3]) begin
              map_search_length[kind][10:8] <= w_data[26:24];
            end
          end
          3'd2: begin
            if (w_strb[0]) begin
              map_noise_start[kind][7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              map_noise_start[kind][9:8] <= w_data[9:8];
            end
            if (w_strb[2]) begin
              map_noise_log2[kind] <= w_data[19:16];
            end
          end
          3'd3: begin
            if (w_strb[0]) begin
              map_threshold[kind][7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              map_threshold[kind][15:8] <= w_data[15:8];
            end
          end
          3'd4: begin
            if (w_strb[0]) begin
              map_window[kind] <= w_data[3:0];
            end
            if (w_strb[1]) begin
              map_collision_shift[kind] <= w_data[10:8];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
