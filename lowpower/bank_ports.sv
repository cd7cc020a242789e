module bank_ports #(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     sum_read_next,
  input  logic                     sum_read_half_next,
  input  logic                     sum_read_bank_next,
  input  logic                     sum_read_enable,
  input  logic                     sum_read_half,
  input  logic                     sum_read_bank,
  input  logic [8:0]               sum_read_word,
  input  logic                     sum_write_next,
  input  logic                     sum_write_half_next,
  input  logic                     sum_write_bank_next,
  input  logic                     sum_write_enable,
  input  logic                     sum_write_half,
  input  logic                     sum_write_bank,
  input  logic [8:0]               sum_write_word,
  input  logic [31:0]              sum_write_data,
  output logic [3:0][31:0]         sum_bank_data,
  input  logic [ENGINES-1:0]       engine_read_next,
  input  logic [ENGINES-1:0]       engine_read_profile_next,
  input  logic [ENGINES-1:0]       engine_read_half_next,
  input  logic [ENGINES-1:0]       engine_read_enable,
  input  logic [ENGINES-1:0]       engine_read_profile,
  input  logic [ENGINES-1:0]       engine_read_half,
  input  logic [ENGINES-1:0][8:0]  engine_read_word0,
  input  logic [ENGINES-1:0][8:0]  engine_read_word1,
  output logic [ENGINES-1:0][31:0] engine_read_data0,
  output logic [ENGINES-1:0][31:0] engine_read_data1,
  input  logic [ENGINES-1:0]       engine_write_next,
  input  logic [ENGINES-1:0]       engine_write_half_next,
  input  logic [ENGINES-1:0]       engine_write_enable,
  input  logic [ENGINES-1:0]       engine_write_half,
  input  logic [ENGINES-1:0][8:0]  engine_write_word0,
  input  logic [ENGINES-1:0][8:0]  engine_write_word1,
  input  logic [ENGINES-1:0][31:0] engine_write_data0,
  input  logic [ENGINES-1:0][31:0] engine_write_data1,
  input  logic                     prof_rd_en,
  input  logic [9:0]               prof_rd_bin,
  output logic [31:0]              prof_rd_a,
  output logic [31:0]              prof_rd_b,
  output logic [3:0]               sum_macro_write_next,
  output logic [3:0]               sum_macro_read_next,
  output logic [3:0]               profile_macro_write_next,
  output logic [3:0]               profile_macro_read_next,
  output logic [3:0]               sum_macro_write_enable,
  output logic [3:0][8:0]          sum_macro_write_address,
  output logic [3:0][31:0]         sum_macro_write_data,
  output logic [3:0]               sum_macro_read_enable,
  output logic [3:0][8:0]          sum_macro_read_address,
  input  logic [3:0][31:0]         sum_macro_read_data,
  output logic [3:0]               profile_macro_write_enable,
  output logic [3:0][8:0]          profile_macro_write_address,
  output logic [3:0][31:0]         profile_macro_write_data,
  output logic [3:0]               profile_macro_read_enable,
  output logic [3:0][8:0]          profile_macro_read_address,
  input  logic [3:0][31:0]         profile_macro_read_data
);

  logic                     back_valid;
  logic                     back_bank;
  logic [8:0]               back_word;
  logic                     back_bank2;
  logic                     back_bank3;
  logic [ENGINES-1:0]       profile1;
  logic [ENGINES-1:0]       profile2;
  logic [ENGINES-1:0]       half1;
  logic [ENGINES-1:0]       half2;

  // back-end request, delay bin to element bitrev(d)
  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= prof_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    back_bank <= ^prof_rd_bin;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      back_word[bit_index] <= prof_rd_bin[8 - bit_index];
    end
    back_bank2 <= back_bank;
    back_bank3 <= back_bank2;
  end

  assign sum_bank_data = sum_macro_read_data;
  assign prof_rd_a = back_bank3 ? profile_macro_read_data[1] : profile_macro_read_data[0];
  assign prof_rd_b = back_bank3 ? profile_macro_read_data[3] : profile_macro_read_data[2];

  // bank ports, index 2 * half + bank
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int ENGINE = (ENGINES == 1) ? 0 : pair;

    logic engine_sum_read;
    logic engine_profile_read;
    logic engine_profile_write;
    logic engine_sum_read_next;
    logic engine_profile_read_next;
    logic engine_profile_write_next;

    assign engine_sum_read = engine_read_enable[ENGINE] & ~engine_read_profile[ENGINE] & (engine_read_half[ENGINE] == pair[0]);
    assign engine_profile_read = engine_read_enable[ENGINE] & engine_read_profile[ENGINE] & (engine_read_half[ENGINE] == pair[0]);
    assign engine_profile_write = engine_write_enable[ENGINE] & (engine_write_half[ENGINE] == pair[0]);

    // the same decode one cycle ahead, from the requests' next values
    assign engine_sum_read_next = engine_read_next[ENGINE] & ~engine_read_profile_next[ENGINE] & (engine_read_half_next[ENGINE] == pair[0]);
    assign engine_profile_read_next = engine_read_next[ENGINE] & engine_read_profile_next[ENGINE] & (engine_read_half_next[ENGINE] == pair[0]);
    assign engine_profile_write_next = engine_write_next[ENGINE] & (engine_write_half_next[ENGINE] == pair[0]);

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int INDEX = 2 * pair + bank;

      // sum banks
      assign sum_macro_write_enable[INDEX] = sum_write_enable & (sum_write_half == pair[0]) & (sum_write_bank == bank[0]);
      assign sum_macro_write_address[INDEX] = sum_write_word;
      assign sum_macro_write_data[INDEX] = sum_write_data;
      assign sum_macro_read_enable[INDEX] = engine_sum_read | (sum_read_enable & (sum_read_half == pair[0]) & (sum_read_bank == bank[0]));
      assign sum_macro_read_address[INDEX] = engine_sum_read ? (bank ? engine_read_word1[ENGINE] : engine_read_word0[ENGINE]) : sum_read_word;

      // profile banks
      assign profile_macro_write_enable[INDEX] = engine_profile_write;
      assign profile_macro_write_address[INDEX] = bank ? engine_write_word1[ENGINE] : engine_write_word0[ENGINE];
      assign profile_macro_write_data[INDEX] = bank ? engine_write_data1[ENGINE] : engine_write_data0[ENGINE];
      assign profile_macro_read_enable[INDEX] = engine_profile_read | (back_valid & (back_bank == bank[0]));
      assign profile_macro_read_address[INDEX] = engine_profile_read ? (bank ? engine_read_word1[ENGINE] : engine_read_word0[ENGINE]) : back_word;

      // each port's access in the next cycle
      assign sum_macro_write_next[INDEX] = sum_write_next & (sum_write_half_next == pair[0]) & (sum_write_bank_next == bank[0]);
      assign sum_macro_read_next[INDEX] = engine_sum_read_next | (sum_read_next & (sum_read_half_next == pair[0]) & (sum_read_bank_next == bank[0]));
      assign profile_macro_write_next[INDEX] = engine_profile_write_next;
      assign profile_macro_read_next[INDEX] = engine_profile_read_next | (prof_rd_en & ((^prof_rd_bin) == bank[0]));
    end
  end

  // engine read data, two cycles after the request
  always_ff @(posedge clk) begin
    profile1 <= engine_read_profile;
    profile2 <= profile1;
    half1 <= engine_read_half;
    half2 <= half1;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    assign engine_read_data0[engine] = profile2[engine] ? profile_macro_read_data[{half2[engine], 1'b0}] : sum_macro_read_data[{half2[engine], 1'b0}];
    assign engine_read_data1[engine] = profile2[engine] ? profile_macro_read_data[{half2[engine], 1'b1}] : sum_macro_read_data[{half2[engine], 1'b1}];
  end

endmodule
