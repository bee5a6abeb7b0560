module bcast_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // broadcast chain
  input  logic        bc_in_key_valid,
  input  logic        bc_in_key_first,
  input  logic        bc_in_key_gfirst,
  input  logic        bc_in_key_glast,
  input  logic [63:0] bc_in_key_data,
  input  logic [15:0] bc_in_key_pos,
  input  logic [31:0] bc_in_key_time,
  input  logic [7:0]  bc_in_key_exp,
  input  logic        bc_in_val_valid,
  input  logic [63:0] bc_in_val_data,
  input  logic        bc_in_bias_we,
  input  logic        bc_in_drain_req,
  input  logic [2:0]  bc_in_drain_hop,
  output logic        bc_out_key_valid,
  output logic        bc_out_key_first,
  output logic        bc_out_key_gfirst,
  output logic        bc_out_key_glast,
  output logic [63:0] bc_out_key_data,
  output logic [15:0] bc_out_key_pos,
  output logic [31:0] bc_out_key_time,
  output logic [7:0]  bc_out_key_exp,
  output logic        bc_out_val_valid,
  output logic [63:0] bc_out_val_data,
  output logic        bc_out_bias_we,
  output logic        bc_out_drain_req,
  output logic [2:0]  bc_out_drain_hop,

  // query chain
  input  logic        qc_in_valid,
  input  logic        qc_in_first,
  input  logic [2:0]  qc_in_hop,
  input  logic [31:0] qc_in_data,
  input  logic [3:0]  qc_in_meta,
  output logic        qc_out_valid,
  output logic        qc_out_first,
  output logic [2:0]  qc_out_hop,
  output logic [31:0] qc_out_data,
  output logic [3:0]  qc_out_meta,
  output logic        beat_take,

  // lane copies
  input  logic        active_next,
  input  logic        val_capture,
  output logic        key_clk,
  output logic [63:0] key_data,
  output logic [15:0] key_pos,
  output logic [31:0] key_time,
  output logic [7:0]  key_exp,
  output logic [63:0] val_data,
  output logic        bias_table,
  output logic [5:0]  bias_index,
  output logic [15:0] bias_value
);

  // chain valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_out_key_valid <= 1'b0;
      bc_out_val_valid <= 1'b0;
      bc_out_drain_req <= 1'b0;
      qc_out_valid <= 1'b0;
      beat_take <= 1'b0;
    end else begin
      bc_out_key_valid <= bc_in_key_valid;
      bc_out_val_valid <= bc_in_val_valid;
      bc_out_drain_req <= bc_in_drain_req & (bc_in_drain_hop != 3'd0);
      qc_out_valid <= qc_in_valid & (qc_in_hop != 3'd0);
      beat_take <= qc_in_valid & (qc_in_hop == 3'd0);
    end
  end

  // A bias write that has entered the chain reaches every tile, also through a core reset,
  // because the tables keep their contents through it and must stay equal.
  always_ff @(posedge clk) begin
    bc_out_bias_we <= bc_in_bias_we;
  end

  // chain data
  always_ff @(posedge clk) begin
    bc_out_key_first <= bc_in_key_first;
    bc_out_key_gfirst <= bc_in_key_gfirst;
    bc_out_key_glast <= bc_in_key_glast;
    bc_out_key_data <= bc_in_key_data;
    bc_out_key_pos <= bc_in_key_pos;
    bc_out_key_time <= bc_in_key_time;
    bc_out_key_exp <= bc_in_key_exp;
    bc_out_val_data <= bc_in_val_data;
    bc_out_drain_hop <= bc_in_drain_hop - 3'd1;
    qc_out_first <= qc_in_first;
    qc_out_hop <= qc_in_hop - 3'd1;
    qc_out_data <= qc_in_data;
    qc_out_meta <= qc_in_meta;
  end

  // key copy for the score path, loaded only for keys of an active group
  clock_gate u_key_gate (
    .clk     (clk),
    .en      ((bc_in_key_valid & active_next) | !rst_n),
    .test_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_data <= bc_in_key_data;
    key_pos <= bc_in_key_pos;
    key_time <= bc_in_key_time;
    key_exp <= bc_in_key_exp;
  end

  // value copy for the lanes
  logic value_clk;

  clock_gate u_value_gate (
    .clk     (clk),
    .en      (val_capture | !rst_n),
    .test_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    val_data <= bc_in_val_data;
  end

  // bias-write copy, kept off the key copy because it fans out to every table entry
  logic bias_clk;

  clock_gate u_bias_gate (
    .clk     (clk),
    .en      (bc_in_bias_we | !rst_n),
    .test_en (scan_en),
    .gclk    (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_table <= bc_in_key_pos[15];
    bias_index <= bc_in_key_pos[5:0];
    bias_value <= bc_in_key_data[15:0];
  end

endmodule
