module bcast_drive (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             next_key_valid,
  input  logic             next_key_first,
  input  logic [63:0]      next_key_data,
  input  logic [31:0]      next_key_time,
  input  logic [7:0]       next_key_exp,
  input  logic             next_value_valid,
  input  logic [63:0]      next_value_data,
  input  logic             launch_gfirst,
  input  logic             launch_glast,
  input  logic [15:0]      launch_pos,

  input  logic             bias_we,
  input  logic             bias_table,
  input  logic [5:0]       bias_index,
  input  logic [15:0]      bias_value,

  input  logic             drain_req_west,
  input  logic [2:0]       drain_hop_west,
  input  logic             drain_req_east,
  input  logic [2:0]       drain_hop_east,

  input  logic [1:0]       load_valid,
  input  logic [1:0][3:0]  load_beat,
  input  logic [1:0][2:0]  load_hop,
  input  logic [1:0]       load_present,
  input  logic [1:0][15:0] load_pos,
  input  logic [1:0][31:0] query_word,
  input  logic [1:0][31:0] query_time,

  output logic             key_valid,
  output logic             key_first,
  output logic             key_gfirst,
  output logic             key_glast,
  output logic [63:0]      key_data,
  output logic [15:0]      key_pos,
  output logic [31:0]      key_time,
  output logic [7:0]       key_exp,
  output logic             value_valid,
  output logic [63:0]      value_data,
  output logic             bias_write,
  output logic             west_drain_req,
  output logic [2:0]       west_drain_hop,
  output logic             east_drain_req,
  output logic [2:0]       east_drain_hop,

  output logic [1:0]       query_valid,
  output logic [1:0]       query_first,
  output logic [1:0][2:0]  query_hop,
  output logic [1:0][31:0] query_data,
  output logic [1:0][3:0]  query_meta
);

  // reset, registered next to the unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // broadcast head, shared by both chains
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
      key_gfirst <= 1'b0;
      key_glast <= 1'b0;
      value_valid <= 1'b0;
      west_drain_req <= 1'b0;
      east_drain_req <= 1'b0;
    end else begin
      key_valid <= next_key_valid;
      key_first <= next_key_first;
      key_gfirst <= next_key_first && launch_gfirst;
      key_glast <= next_key_first && launch_glast;
      value_valid <= next_value_valid;
      west_drain_req <= drain_req_west;
      east_drain_req <= drain_req_east;
    end
  end

  // not cleared by the core reset, so that a performed bias write reaches every tile
  always_ff @(posedge clk) begin
    bias_write <= bias_we;
  end

  always_ff @(posedge clk) begin
    key_data <= bias_we ? {48'd0, bias_value} : next_key_data;
    value_data <= next_value_data;
    west_drain_hop <= drain_hop_west;
    east_drain_hop <= drain_hop_east;
    if (bias_we) begin
      key_pos <= {bias_table, 9'd0, bias_index};
    end else if (next_key_first) begin
      key_pos <= launch_pos;
      key_time <= next_key_time;
      key_exp <= next_key_exp;
    end
  end

  // query heads
  for (genvar c = 0; c < 2; c++) begin : g_query
    logic [3:0] nibble;

    always_comb begin
      nibble = '0;
      if (load_beat[c] < 4'd4) begin
        nibble = load_pos[c][4*load_beat[c][1:0] +: 4];
      end else if (load_beat[c] < 4'd12) begin
        nibble = load_present[c] ? query_time[c][4*(load_beat[c] - 4'd4) +: 4] : '0;
      end else if (load_beat[c] == 4'd12) begin
        nibble = {3'd0, load_present[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        query_valid[c] <= 1'b0;
        query_first[c] <= 1'b0;
      end else begin
        query_valid[c] <= load_valid[c];
        query_first[c] <= load_valid[c] && load_beat[c] == '0;
      end
    end

    always_ff @(posedge clk) begin
      query_hop[c] <= load_hop[c];
      query_data[c] <= load_present[c] ? query_word[c] : '0;
      query_meta[c] <= nibble;
    end
  end

endmodule
