module isiro_attn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         sp_valid,
  input  logic [255:0] sp_data,
  output logic         sp_ready,

  output logic         me_valid,
  output logic [127:0] me_data,
  input  logic         me_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  typedef struct packed {
    logic        key_valid;
    logic        key_first;
    logic        key_gfirst;
    logic        key_glast;
    logic [63:0] key_data;
    logic [15:0] key_pos;
    logic [31:0] key_time;
    logic [7:0]  key_exp;
    logic        val_valid;
    logic [63:0] val_data;
    logic        bias_we;
    logic        drain_req;
    logic [2:0]  drain_hop;
  } bcast_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic [2:0]  hop;
    logic [31:0] data;
    logic [3:0]  meta;
  } query_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [1:0]   status;
  } result_t;

  logic core_rst_n;
  logic apb_rst_n_sync;

  // register bus
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        start;
  logic        abort;
  logic [6:0]  seq_count;
  logic [15:0] total_len;
  logic [31:0] epsilon;
  logic [5:0]  offset_index;
  logic [15:0] offset_value;
  logic        bias_we;
  logic        bias_table;
  logic [5:0]  bias_index;
  logic [15:0] bias_value;
  logic        busy;
  logic        cfg_err;
  logic        aborted;
  logic        key_period;
  logic        row_out;
  logic        status_ovf;
  logic        status_inv;

  // batch control
  logic        batch_begin;
  logic        batch_abort;
  logic        stream_go;
  logic        stream_started;
  logic        stream_done;
  logic        unit_valid;
  logic        unit_end;
  logic [15:0] unit_keys;
  logic [4:0]  unit_queries;
  logic [4:0]  unit_gates;
  logic        unit_take;

  // key and value rows
  logic [1:0]   key_write;
  logic [1:0]   value_write;
  logic [255:0] row_data;
  logic [31:0]  key_time;
  logic         key_release;
  logic         value_release;
  logic         row_ready;
  logic         kv_idle;
  logic         launch;
  logic         launch_closing;
  logic         launch_gfirst;
  logic         launch_glast;
  logic [15:0]  launch_pos;
  logic         next_key_valid;
  logic         next_key_first;
  logic [63:0]  next_key_data;
  logic [31:0]  next_key_time;
  logic [7:0]   next_key_exp;
  logic         next_value_valid;
  logic [63:0]  next_value_data;

  // query loads
  logic [1:0]       query_ready;
  logic [1:0]       query_start;
  logic [1:0]       query_release;
  logic [1:0][31:0] query_word;
  logic [1:0][31:0] query_time;
  logic [1:0]       load_valid;
  logic [1:0][3:0]  load_beat;
  logic [1:0][2:0]  load_hop;
  logic [1:0]       load_present;
  logic [1:0][15:0] load_pos;

  // row finisher
  logic         group_valid;
  logic [4:0]   group_rows;
  logic         group_done;
  logic         drain_req_west;
  logic         drain_req_east;
  logic [2:0]   drain_hop_west;
  logic [2:0]   drain_hop_east;
  logic         gate_valid;
  logic [511:0] gate_data;
  logic         gate_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_taken;
  logic         finisher_busy;
  logic         output_busy;
  logic [1:0]   beats_taken;

  // chains
  bcast_t          bcast_west;
  bcast_t          bcast_east;
  logic            east_drain_req;
  logic [2:0]      east_drain_hop;
  logic [1:0]       head_query_valid;
  logic [1:0]       head_query_first;
  logic [1:0][2:0]  head_query_hop;
  logic [1:0][31:0] head_query_data;
  logic [1:0][3:0]  head_query_meta;
  bcast_t [15:0]   bc_in;
  bcast_t [15:0]   bc_out;
  query_t [15:0]   qc_in;
  query_t [15:0]   qc_out;
  result_t [15:0]  rs_in;
  result_t [15:0]  rs_out;
  result_t         result_west;
  result_t         result_east;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n_sync)
  );

  // register bus
  apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n_sync  (apb_rst_n_sync),
    .clk             (clk),
    .core_rst_n_sync (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .acc_err         (acc_err)
  );

  reg_file u_reg_file (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata),
    .acc_err      (acc_err),
    .start        (start),
    .abort        (abort),
    .seq_count    (seq_count),
    .total_len    (total_len),
    .epsilon      (epsilon),
    .offset_index (offset_index),
    .offset_value (offset_value),
    .bias_we      (bias_we),
    .bias_table   (bias_table),
    .bias_index   (bias_index),
    .bias_value   (bias_value),
    .busy         (busy),
    .batch_begin  (batch_begin),
    .cfg_err      (cfg_err),
    .aborted      (aborted),
    .key_period   (key_period),
    .row_out      (row_out),
    .status_ovf   (status_ovf),
    .status_inv   (status_inv)
  );

  // control
  stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .sp_valid       (sp_valid),
    .sp_data        (sp_data),
    .sp_ready       (sp_ready),
    .batch_begin    (batch_begin),
    .batch_abort    (batch_abort),
    .stream_go      (stream_go),
    .stream_started (stream_started),
    .stream_done    (stream_done),
    .unit_valid     (unit_valid),
    .unit_end       (unit_end),
    .unit_keys      (unit_keys),
    .unit_queries   (unit_queries),
    .unit_gates     (unit_gates),
    .unit_take      (unit_take),
    .key_write      (key_write),
    .value_write    (value_write),
    .row_data       (row_data),
    .key_time       (key_time),
    .key_release    (key_release),
    .value_release  (value_release),
    .query_start    (query_start),
    .query_release  (query_release),
    .query_beat     (load_beat),
    .query_ready    (query_ready),
    .query_word     (query_word),
    .query_time     (query_time),
    .gate_valid     (gate_valid),
    .gate_data      (gate_data),
    .gate_ready     (gate_ready)
  );

  kv_stage u_kv_stage (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .batch_begin      (batch_begin),
    .batch_abort      (batch_abort),
    .key_write        (key_write),
    .value_write      (value_write),
    .row_data         (row_data),
    .key_time         (key_time),
    .key_release      (key_release),
    .value_release    (value_release),
    .row_ready        (row_ready),
    .launch           (launch),
    .launch_closing   (launch_closing),
    .idle             (kv_idle),
    .next_key_valid   (next_key_valid),
    .next_key_first   (next_key_first),
    .next_key_data    (next_key_data),
    .next_key_time    (next_key_time),
    .next_key_exp     (next_key_exp),
    .next_value_valid (next_value_valid),
    .next_value_data  (next_value_data)
  );

  scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .abort          (abort),
    .seq_count      (seq_count),
    .total_len      (total_len),
    .offset_index   (offset_index),
    .offset_value   (offset_value),
    .busy           (busy),
    .cfg_err        (cfg_err),
    .aborted        (aborted),
    .key_period     (key_period),
    .batch_begin    (batch_begin),
    .batch_abort    (batch_abort),
    .stream_go      (stream_go),
    .stream_started (stream_started),
    .stream_done    (stream_done),
    .unit_valid     (unit_valid),
    .unit_end       (unit_end),
    .unit_keys      (unit_keys),
    .unit_queries   (unit_queries),
    .unit_gates     (unit_gates),
    .unit_take      (unit_take),
    .row_ready      (row_ready),
    .kv_idle        (kv_idle),
    .launch         (launch),
    .launch_closing (launch_closing),
    .launch_gfirst  (launch_gfirst),
    .launch_glast   (launch_glast),
    .launch_pos     (launch_pos),
    .query_ready    (query_ready),
    .query_start    (query_start),
    .query_release  (query_release),
    .load_valid     (load_valid),
    .load_beat      (load_beat),
    .load_hop       (load_hop),
    .load_present   (load_present),
    .load_pos       (load_pos),
    .group_valid    (group_valid),
    .group_rows     (group_rows),
    .group_done     (group_done),
    .rows_busy      (finisher_busy || out_valid || output_busy)
  );

  bcast_drive u_bcast_drive (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .next_key_valid   (next_key_valid),
    .next_key_first   (next_key_first),
    .next_key_data    (next_key_data),
    .next_key_time    (next_key_time),
    .next_key_exp     (next_key_exp),
    .next_value_valid (next_value_valid),
    .next_value_data  (next_value_data),
    .launch_gfirst    (launch_gfirst),
    .launch_glast     (launch_glast),
    .launch_pos       (launch_pos),
    .bias_we          (bias_we),
    .bias_table       (bias_table),
    .bias_index       (bias_index),
    .bias_value       (bias_value),
    .drain_req_west   (drain_req_west),
    .drain_hop_west   (drain_hop_west),
    .drain_req_east   (drain_req_east),
    .drain_hop_east   (drain_hop_east),
    .load_valid       (load_valid),
    .load_beat        (load_beat),
    .load_hop         (load_hop),
    .load_present     (load_present),
    .load_pos         (load_pos),
    .query_word       (query_word),
    .query_time       (query_time),
    .key_valid        (bcast_west.key_valid),
    .key_first        (bcast_west.key_first),
    .key_gfirst       (bcast_west.key_gfirst),
    .key_glast        (bcast_west.key_glast),
    .key_data         (bcast_west.key_data),
    .key_pos          (bcast_west.key_pos),
    .key_time         (bcast_west.key_time),
    .key_exp          (bcast_west.key_exp),
    .value_valid      (bcast_west.val_valid),
    .value_data       (bcast_west.val_data),
    .bias_write       (bcast_west.bias_we),
    .west_drain_req   (bcast_west.drain_req),
    .west_drain_hop   (bcast_west.drain_hop),
    .east_drain_req   (east_drain_req),
    .east_drain_hop   (east_drain_hop),
    .query_valid      (head_query_valid),
    .query_first      (head_query_first),
    .query_hop        (head_query_hop),
    .query_data       (head_query_data),
    .query_meta       (head_query_meta)
  );

  row_finisher u_row_finisher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .abort          (batch_abort),
    .group_valid    (group_valid),
    .group_rows     (group_rows),
    .group_done     (group_done),
    .drain_req_west (drain_req_west),
    .drain_req_east (drain_req_east),
    .drain_hop_west (drain_hop_west),
    .drain_hop_east (drain_hop_east),
    .rs_west_valid  (result_west.valid),
    .rs_east_valid  (result_east.valid),
    .rs_west_data   (result_west.data),
    .rs_east_data   (result_east.data),
    .rs_west_status (result_west.status),
    .rs_east_status (result_east.status),
    .gate_valid     (gate_valid),
    .gate_data      (gate_data),
    .gate_ready     (gate_ready),
    .epsilon        (epsilon),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_taken      (out_taken),
    .status_ovf     (status_ovf),
    .status_inv     (status_inv),
    .busy           (finisher_busy)
  );

  stream_out u_stream_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (out_valid),
    .in_data   (out_data),
    .out_taken (out_taken),
    .abort     (batch_abort),
    .me_valid  (me_valid),
    .me_data   (me_data),
    .me_ready  (me_ready),
    .busy      (output_busy)
  );

  // rows completed on me_
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beats_taken <= '0;
    end else if (me_valid && me_ready) begin
      beats_taken <= beats_taken + 2'd1;
    end
  end

  assign row_out = me_valid && me_ready && beats_taken == 2'd3;

  // result capture from tiles 7 and 8
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_west.valid <= 1'b0;
      result_east.valid <= 1'b0;
    end else begin
      result_west.valid <= rs_out[7].valid;
      result_east.valid <= rs_out[8].valid;
    end
  end

  always_ff @(posedge clk) begin
    result_west.data <= rs_out[7].data;
    result_west.status <= rs_out[7].status;
    result_east.data <= rs_out[8].data;
    result_east.status <= rs_out[8].status;
  end

  // chains run west from tile 7 down to tile 0 and east from tile 8 up to tile 15
  always_comb begin
    bcast_east = bcast_west;
    bcast_east.drain_req = east_drain_req;
    bcast_east.drain_hop = east_drain_hop;
    bc_in[7] = bcast_west;
    bc_in[8] = bcast_east;
    qc_in[7].valid = head_query_valid[0];
    qc_in[7].first = head_query_first[0];
    qc_in[7].hop = head_query_hop[0];
    qc_in[7].data = head_query_data[0];
    qc_in[7].meta = head_query_meta[0];
    qc_in[8].valid = head_query_valid[1];
    qc_in[8].first = head_query_first[1];
    qc_in[8].hop = head_query_hop[1];
    qc_in[8].data = head_query_data[1];
    qc_in[8].meta = head_query_meta[1];
    rs_in[0] = '0;
    rs_in[15] = '0;
    for (int i = 0; i < 7; i++) begin
      bc_in[i] = bc_out[i+1];
      qc_in[i] = qc_out[i+1];
      rs_in[i+1] = rs_out[i];
    end
    for (int i = 9; i < 16; i++) begin
      bc_in[i] = bc_out[i-1];
      qc_in[i] = qc_out[i-1];
      rs_in[i-1] = rs_out[i];
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // tiles
  attn_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[0].key_valid),
    .bc_in_key_first   (bc_in[0].key_first),
    .bc_in_key_gfirst  (bc_in[0].key_gfirst),
    .bc_in_key_glast   (bc_in[0].key_glast),
    .bc_in_key_data    (bc_in[0].key_data),
    .bc_in_key_pos     (bc_in[0].key_pos),
    .bc_in_key_time    (bc_in[0].key_time),
    .bc_in_key_exp     (bc_in[0].key_exp),
    .bc_in_val_valid   (bc_in[0].val_valid),
    .bc_in_val_data    (bc_in[0].val_data),
    .bc_in_bias_we     (bc_in[0].bias_we),
    .bc_in_drain_req   (bc_in[0].drain_req),
    .bc_in_drain_hop   (bc_in[0].drain_hop),
    .bc_out_key_valid  (bc_out[0].key_valid),
    .bc_out_key_first  (bc_out[0].key_first),
    .bc_out_key_gfirst (bc_out[0].key_gfirst),
    .bc_out_key_glast  (bc_out[0].key_glast),
    .bc_out_key_data   (bc_out[0].key_data),
    .bc_out_key_pos    (bc_out[0].key_pos),
    .bc_out_key_time   (bc_out[0].key_time),
    .bc_out_key_exp    (bc_out[0].key_exp),
    .bc_out_val_valid  (bc_out[0].val_valid),
    .bc_out_val_data   (bc_out[0].val_data),
    .bc_out_bias_we    (bc_out[0].bias_we),
    .bc_out_drain_req  (bc_out[0].drain_req),
    .bc_out_drain_hop  (bc_out[0].drain_hop),
    .qc_in_valid       (qc_in[0].valid),
    .qc_in_first       (qc_in[0].first),
    .qc_in_hop         (qc_in[0].hop),
    .qc_in_data        (qc_in[0].data),
    .qc_in_meta        (qc_in[0].meta),
    .qc_out_valid      (qc_out[0].valid),
    .qc_out_first      (qc_out[0].first),
    .qc_out_hop        (qc_out[0].hop),
    .qc_out_data       (qc_out[0].data),
    .qc_out_meta       (qc_out[0].meta),
    .rs_in_valid       (rs_in[0].valid),
    .rs_in_data        (rs_in[0].data),
    .rs_in_status      (rs_in[0].status),
    .rs_out_valid      (rs_out[0].valid),
    .rs_out_data       (rs_out[0].data),
    .rs_out_status     (rs_out[0].status)
  );

  attn_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[1].key_valid),
    .bc_in_key_first   (bc_in[1].key_first),
    .bc_in_key_gfirst  (bc_in[1].key_gfirst),
    .bc_in_key_glast   (bc_in[1].key_glast),
    .bc_in_key_data    (bc_in[1].key_data),
    .bc_in_key_pos     (bc_in[1].key_pos),
    .bc_in_key_time    (bc_in[1].key_time),
    .bc_in_key_exp     (bc_in[1].key_exp),
    .bc_in_val_valid   (bc_in[1].val_valid),
    .bc_in_val_data    (bc_in[1].val_data),
    .bc_in_bias_we     (bc_in[1].bias_we),
    .bc_in_drain_req   (bc_in[1].drain_req),
    .bc_in_drain_hop   (bc_in[1].drain_hop),
    .bc_out_key_valid  (bc_out[1].key_valid),
    .bc_out_key_first  (bc_out[1].key_first),
    .bc_out_key_gfirst (bc_out[1].key_gfirst),
    .bc_out_key_glast  (bc_out[1].key_glast),
    .bc_out_key_data   (bc_out[1].key_data),
    .bc_out_key_pos    (bc_out[1].key_pos),
    .bc_out_key_time   (bc_out[1].key_time),
    .bc_out_key_exp    (bc_out[1].key_exp),
    .bc_out_val_valid  (bc_out[1].val_valid),
    .bc_out_val_data   (bc_out[1].val_data),
    .bc_out_bias_we    (bc_out[1].bias_we),
    .bc_out_drain_req  (bc_out[1].drain_req),
    .bc_out_drain_hop  (bc_out[1].drain_hop),
    .qc_in_valid       (qc_in[1].valid),
    .qc_in_first       (qc_in[1].first),
    .qc_in_hop         (qc_in[1].hop),
    .qc_in_data        (qc_in[1].data),
    .qc_in_meta        (qc_in[1].meta),
    .qc_out_valid      (qc_out[1].valid),
    .qc_out_first      (qc_out[1].first),
    .qc_out_hop        (qc_out[1].hop),
    .qc_out_data       (qc_out[1].data),
    .qc_out_meta       (qc_out[1].meta),
    .rs_in_valid       (rs_in[1].valid),
    .rs_in_data        (rs_in[1].data),
    .rs_in_status      (rs_in[1].status),
    .rs_out_valid      (rs_out[1].valid),
    .rs_out_data       (rs_out[1].data),
    .rs_out_status     (rs_out[1].status)
  );

  attn_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[2].key_valid),
    .bc_in_key_first   (bc_in[2].key_first),
    .bc_in_key_gfirst  (bc_in[2].key_gfirst),
    .bc_in_key_glast   (bc_in[2].key_glast),
    .bc_in_key_data    (bc_in[2].key_data),
    .bc_in_key_pos     (bc_in[2].key_pos),
    .bc_in_key_time    (bc_in[2].key_time),
    .bc_in_key_exp     (bc_in[2].key_exp),
    .bc_in_val_valid   (bc_in[2].val_valid),
    .bc_in_val_data    (bc_in[2].val_data),
    .bc_in_bias_we     (bc_in[2].bias_we),
    .bc_in_drain_req   (bc_in[2].drain_req),
    .bc_in_drain_hop   (bc_in[2].drain_hop),
    .bc_out_key_valid  (bc_out[2].key_valid),
    .bc_out_key_first  (bc_out[2].key_first),
    .bc_out_key_gfirst (bc_out[2].key_gfirst),
    .bc_out_key_glast  (bc_out[2].key_glast),
    .bc_out_key_data   (bc_out[2].key_data),
    .bc_out_key_pos    (bc_out[2].key_pos),
    .bc_out_key_time   (bc_out[2].key_time),
    .bc_out_key_exp    (bc_out[2].key_exp),
    .bc_out_val_valid  (bc_out[2].val_valid),
    .bc_out_val_data   (bc_out[2].val_data),
    .bc_out_bias_we    (bc_out[2].bias_we),
    .bc_out_drain_req  (bc_out[2].drain_req),
    .bc_out_drain_hop  (bc_out[2].drain_hop),
    .qc_in_valid       (qc_in[2].valid),
    .qc_in_first       (qc_in[2].first),
    .qc_in_hop         (qc_in[2].hop),
    .qc_in_data        (qc_in[2].data),
    .qc_in_meta        (qc_in[2].meta),
    .qc_out_valid      (qc_out[2].valid),
    .qc_out_first      (qc_out[2].first),
    .qc_out_hop        (qc_out[2].hop),
    .qc_out_data       (qc_out[2].data),
    .qc_out_meta       (qc_out[2].meta),
    .rs_in_valid       (rs_in[2].valid),
    .rs_in_data        (rs_in[2].data),
    .rs_in_status      (rs_in[2].status),
    .rs_out_valid      (rs_out[2].valid),
    .rs_out_data       (rs_out[2].data),
    .rs_out_status     (rs_out[2].status)
  );

  attn_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[3].key_valid),
    .bc_in_key_first   (bc_in[3].key_first),
    .bc_in_key_gfirst  (bc_in[3].key_gfirst),
    .bc_in_key_glast   (bc_in[3].key_glast),
    .bc_in_key_data    (bc_in[3].key_data),
    .bc_in_key_pos     (bc_in[3].key_pos),
    .bc_in_key_time    (bc_in[3].key_time),
    .bc_in_key_exp     (bc_in[3].key_exp),
    .bc_in_val_valid   (bc_in[3].val_valid),
    .bc_in_val_data    (bc_in[3].val_data),
    .bc_in_bias_we     (bc_in[3].bias_we),
    .bc_in_drain_req   (bc_in[3].drain_req),
    .bc_in_drain_hop   (bc_in[3].drain_hop),
    .bc_out_key_valid  (bc_out[3].key_valid),
    .bc_out_key_first  (bc_out[3].key_first),
    .bc_out_key_gfirst (bc_out[3].key_gfirst),
    .bc_out_key_glast  (bc_out[3].key_glast),
    .bc_out_key_data   (bc_out[3].key_data),
    .bc_out_key_pos    (bc_out[3].key_pos),
    .bc_out_key_time   (bc_out[3].key_time),
    .bc_out_key_exp    (bc_out[3].key_exp),
    .bc_out_val_valid  (bc_out[3].val_valid),
    .bc_out_val_data   (bc_out[3].val_data),
    .bc_out_bias_we    (bc_out[3].bias_we),
    .bc_out_drain_req  (bc_out[3].drain_req),
    .bc_out_drain_hop  (bc_out[3].drain_hop),
    .qc_in_valid       (qc_in[3].valid),
    .qc_in_first       (qc_in[3].first),
    .qc_in_hop         (qc_in[3].hop),
    .qc_in_data        (qc_in[3].data),
    .qc_in_meta        (qc_in[3].meta),
    .qc_out_valid      (qc_out[3].valid),
    .qc_out_first      (qc_out[3].first),
    .qc_out_hop        (qc_out[3].hop),
    .qc_out_data       (qc_out[3].data),
    .qc_out_meta       (qc_out[3].meta),
    .rs_in_valid       (rs_in[3].valid),
    .rs_in_data        (rs_in[3].data),
    .rs_in_status      (rs_in[3].status),
    .rs_out_valid      (rs_out[3].valid),
    .rs_out_data       (rs_out[3].data),
    .rs_out_status     (rs_out[3].status)
  );

  attn_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[4].key_valid),
    .bc_in_key_first   (bc_in[4].key_first),
    .bc_in_key_gfirst  (bc_in[4].key_gfirst),
    .bc_in_key_glast   (bc_in[4].key_glast),
    .bc_in_key_data    (bc_in[4].key_data),
    .bc_in_key_pos     (bc_in[4].key_pos),
    .bc_in_key_time    (bc_in[4].key_time),
    .bc_in_key_exp     (bc_in[4].key_exp),
    .bc_in_val_valid   (bc_in[4].val_valid),
    .bc_in_val_data    (bc_in[4].val_data),
    .bc_in_bias_we     (bc_in[4].bias_we),
    .bc_in_drain_req   (bc_in[4].drain_req),
    .bc_in_drain_hop   (bc_in[4].drain_hop),
    .bc_out_key_valid  (bc_out[4].key_valid),
    .bc_out_key_first  (bc_out[4].key_first),
    .bc_out_key_gfirst (bc_out[4].key_gfirst),
    .bc_out_key_glast  (bc_out[4].key_glast),
    .bc_out_key_data   (bc_out[4].key_data),
    .bc_out_key_pos    (bc_out[4].key_pos),
    .bc_out_key_time   (bc_out[4].key_time),
    .bc_out_key_exp    (bc_out[4].key_exp),
    .bc_out_val_valid  (bc_out[4].val_valid),
    .bc_out_val_data   (bc_out[4].val_data),
    .bc_out_bias_we    (bc_out[4].bias_we),
    .bc_out_drain_req  (bc_out[4].drain_req),
    .bc_out_drain_hop  (bc_out[4].drain_hop),
    .qc_in_valid       (qc_in[4].valid),
    .qc_in_first       (qc_in[4].first),
    .qc_in_hop         (qc_in[4].hop),
    .qc_in_data        (qc_in[4].data),
    .qc_in_meta        (qc_in[4].meta),
    .qc_out_valid      (qc_out[4].valid),
    .qc_out_first      (qc_out[4].first),
    .qc_out_hop        (qc_out[4].hop),
    .qc_out_data       (qc_out[4].data),
    .qc_out_meta       (qc_out[4].meta),
    .rs_in_valid       (rs_in[4].valid),
    .rs_in_data        (rs_in[4].data),
    .rs_in_status      (rs_in[4].status),
    .rs_out_valid      (rs_out[4].valid),
    .rs_out_data       (rs_out[4].data),
    .rs_out_status     (rs_out[4].status)
  );

  attn_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[5].key_valid),
    .bc_in_key_first   (bc_in[5].key_first),
    .bc_in_key_gfirst  (bc_in[5].key_gfirst),
    .bc_in_key_glast   (bc_in[5].key_glast),
    .bc_in_key_data    (bc_in[5].key_data),
    .bc_in_key_pos     (bc_in[5].key_pos),
    .bc_in_key_time    (bc_in[5].key_time),
    .bc_in_key_exp     (bc_in[5].key_exp),
    .bc_in_val_valid   (bc_in[5].val_valid),
    .bc_in_val_data    (bc_in[5].val_data),
    .bc_in_bias_we     (bc_in[5].bias_we),
    .bc_in_drain_req   (bc_in[5].drain_req),
    .bc_in_drain_hop   (bc_in[5].drain_hop),
    .bc_out_key_valid  (bc_out[5].key_valid),
    .bc_out_key_first  (bc_out[5].key_first),
    .bc_out_key_gfirst (bc_out[5].key_gfirst),
    .bc_out_key_glast  (bc_out[5].key_glast),
    .bc_out_key_data   (bc_out[5].key_data),
    .bc_out_key_pos    (bc_out[5].key_pos),
    .bc_out_key_time   (bc_out[5].key_time),
    .bc_out_key_exp    (bc_out[5].key_exp),
    .bc_out_val_valid  (bc_out[5].val_valid),
    .bc_out_val_data   (bc_out[5].val_data),
    .bc_out_bias_we    (bc_out[5].bias_we),
    .bc_out_drain_req  (bc_out[5].drain_req),
    .bc_out_drain_hop  (bc_out[5].drain_hop),
    .qc_in_valid       (qc_in[5].valid),
    .qc_in_first       (qc_in[5].first),
    .qc_in_hop         (qc_in[5].hop),
    .qc_in_data        (qc_in[5].data),
    .qc_in_meta        (qc_in[5].meta),
    .qc_out_valid      (qc_out[5].valid),
    .qc_out_first      (qc_out[5].first),
    .qc_out_hop        (qc_out[5].hop),
    .qc_out_data       (qc_out[5].data),
    .qc_out_meta       (qc_out[5].meta),
    .rs_in_valid       (rs_in[5].valid),
    .rs_in_data        (rs_in[5].data),
    .rs_in_status      (rs_in[5].status),
    .rs_out_valid      (rs_out[5].valid),
    .rs_out_data       (rs_out[5].data),
    .rs_out_status     (rs_out[5].status)
  );

  attn_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[6].key_valid),
    .bc_in_key_first   (bc_in[6].key_first),
    .bc_in_key_gfirst  (bc_in[6].key_gfirst),
    .bc_in_key_glast   (bc_in[6].key_glast),
    .bc_in_key_data    (bc_in[6].key_data),
    .bc_in_key_pos     (bc_in[6].key_pos),
    .bc_in_key_time    (bc_in[6].key_time),
    .bc_in_key_exp     (bc_in[6].key_exp),
    .bc_in_val_valid   (bc_in[6].val_valid),
    .bc_in_val_data    (bc_in[6].val_data),
    .bc_in_bias_we     (bc_in[6].bias_we),
    .bc_in_drain_req   (bc_in[6].drain_req),
    .bc_in_drain_hop   (bc_in[6].drain_hop),
    .bc_out_key_valid  (bc_out[6].key_valid),
    .bc_out_key_first  (bc_out[6].key_first),
    .bc_out_key_gfirst (bc_out[6].key_gfirst),
    .bc_out_key_glast  (bc_out[6].key_glast),
    .bc_out_key_data   (bc_out[6].key_data),
    .bc_out_key_pos    (bc_out[6].key_pos),
    .bc_out_key_time   (bc_out[6].key_time),
    .bc_out_key_exp    (bc_out[6].key_exp),
    .bc_out_val_valid  (bc_out[6].val_valid),
    .bc_out_val_data   (bc_out[6].val_data),
    .bc_out_bias_we    (bc_out[6].bias_we),
    .bc_out_drain_req  (bc_out[6].drain_req),
    .bc_out_drain_hop  (bc_out[6].drain_hop),
    .qc_in_valid       (qc_in[6].valid),
    .qc_in_first       (qc_in[6].first),
    .qc_in_hop         (qc_in[6].hop),
    .qc_in_data        (qc_in[6].data),
    .qc_in_meta        (qc_in[6].meta),
    .qc_out_valid      (qc_out[6].valid),
    .qc_out_first      (qc_out[6].first),
    .qc_out_hop        (qc_out[6].hop),
    .qc_out_data       (qc_out[6].data),
    .qc_out_meta       (qc_out[6].meta),
    .rs_in_valid       (rs_in[6].valid),
    .rs_in_data        (rs_in[6].data),
    .rs_in_status      (rs_in[6].status),
    .rs_out_valid      (rs_out[6].valid),
    .rs_out_data       (rs_out[6].data),
    .rs_out_status     (rs_out[6].status)
  );

  attn_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[7].key_valid),
    .bc_in_key_first   (bc_in[7].key_first),
    .bc_in_key_gfirst  (bc_in[7].key_gfirst),
    .bc_in_key_glast   (bc_in[7].key_glast),
    .bc_in_key_data    (bc_in[7].key_data),
    .bc_in_key_pos     (bc_in[7].key_pos),
    .bc_in_key_time    (bc_in[7].key_time),
    .bc_in_key_exp     (bc_in[7].key_exp),
    .bc_in_val_valid   (bc_in[7].val_valid),
    .bc_in_val_data    (bc_in[7].val_data),
    .bc_in_bias_we     (bc_in[7].bias_we),
    .bc_in_drain_req   (bc_in[7].drain_req),
    .bc_in_drain_hop   (bc_in[7].drain_hop),
    .bc_out_key_valid  (bc_out[7].key_valid),
    .bc_out_key_first  (bc_out[7].key_first),
    .bc_out_key_gfirst (bc_out[7].key_gfirst),
    .bc_out_key_glast  (bc_out[7].key_glast),
    .bc_out_key_data   (bc_out[7].key_data),
    .bc_out_key_pos    (bc_out[7].key_pos),
    .bc_out_key_time   (bc_out[7].key_time),
    .bc_out_key_exp    (bc_out[7].key_exp),
    .bc_out_val_valid  (bc_out[7].val_valid),
    .bc_out_val_data   (bc_out[7].val_data),
    .bc_out_bias_we    (bc_out[7].bias_we),
    .bc_out_drain_req  (bc_out[7].drain_req),
    .bc_out_drain_hop  (bc_out[7].drain_hop),
    .qc_in_valid       (qc_in[7].valid),
    .qc_in_first       (qc_in[7].first),
    .qc_in_hop         (qc_in[7].hop),
    .qc_in_data        (qc_in[7].data),
    .qc_in_meta        (qc_in[7].meta),
    .qc_out_valid      (qc_out[7].valid),
    .qc_out_first      (qc_out[7].first),
    .qc_out_hop        (qc_out[7].hop),
    .qc_out_data       (qc_out[7].data),
    .qc_out_meta       (qc_out[7].meta),
    .rs_in_valid       (rs_in[7].valid),
    .rs_in_data        (rs_in[7].data),
    .rs_in_status      (rs_in[7].status),
    .rs_out_valid      (rs_out[7].valid),
    .rs_out_data       (rs_out[7].data),
    .rs_out_status     (rs_out[7].status)
  );

  attn_tile u_tile_8 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[8].key_valid),
    .bc_in_key_first   (bc_in[8].key_first),
    .bc_in_key_gfirst  (bc_in[8].key_gfirst),
    .bc_in_key_glast   (bc_in[8].key_glast),
    .bc_in_key_data    (bc_in[8].key_data),
    .bc_in_key_pos     (bc_in[8].key_pos),
    .bc_in_key_time    (bc_in[8].key_time),
    .bc_in_key_exp     (bc_in[8].key_exp),
    .bc_in_val_valid   (bc_in[8].val_valid),
    .bc_in_val_data    (bc_in[8].val_data),
    .bc_in_bias_we     (bc_in[8].bias_we),
    .bc_in_drain_req   (bc_in[8].drain_req),
    .bc_in_drain_hop   (bc_in[8].drain_hop),
    .bc_out_key_valid  (bc_out[8].key_valid),
    .bc_out_key_first  (bc_out[8].key_first),
    .bc_out_key_gfirst (bc_out[8].key_gfirst),
    .bc_out_key_glast  (bc_out[8].key_glast),
    .bc_out_key_data   (bc_out[8].key_data),
    .bc_out_key_pos    (bc_out[8].key_pos),
    .bc_out_key_time   (bc_out[8].key_time),
    .bc_out_key_exp    (bc_out[8].key_exp),
    .bc_out_val_valid  (bc_out[8].val_valid),
    .bc_out_val_data   (bc_out[8].val_data),
    .bc_out_bias_we    (bc_out[8].bias_we),
    .bc_out_drain_req  (bc_out[8].drain_req),
    .bc_out_drain_hop  (bc_out[8].drain_hop),
    .qc_in_valid       (qc_in[8].valid),
    .qc_in_first       (qc_in[8].first),
    .qc_in_hop         (qc_in[8].hop),
    .qc_in_data        (qc_in[8].data),
    .qc_in_meta        (qc_in[8].meta),
    .qc_out_valid      (qc_out[8].valid),
    .qc_out_first      (qc_out[8].first),
    .qc_out_hop        (qc_out[8].hop),
    .qc_out_data       (qc_out[8].data),
    .qc_out_meta       (qc_out[8].meta),
    .rs_in_valid       (rs_in[8].valid),
    .rs_in_data        (rs_in[8].data),
    .rs_in_status      (rs_in[8].status),
    .rs_out_valid      (rs_out[8].valid),
    .rs_out_data       (rs_out[8].data),
    .rs_out_status     (rs_out[8].status)
  );

  attn_tile u_tile_9 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[9].key_valid),
    .bc_in_key_first   (bc_in[9].key_first),
    .bc_in_key_gfirst  (bc_in[9].key_gfirst),
    .bc_in_key_glast   (bc_in[9].key_glast),
    .bc_in_key_data    (bc_in[9].key_data),
    .bc_in_key_pos     (bc_in[9].key_pos),
    .bc_in_key_time    (bc_in[9].key_time),
    .bc_in_key_exp     (bc_in[9].key_exp),
    .bc_in_val_valid   (bc_in[9].val_valid),
    .bc_in_val_data    (bc_in[9].val_data),
    .bc_in_bias_we     (bc_in[9].bias_we),
    .bc_in_drain_req   (bc_in[9].drain_req),
    .bc_in_drain_hop   (bc_in[9].drain_hop),
    .bc_out_key_valid  (bc_out[9].key_valid),
    .bc_out_key_first  (bc_out[9].key_first),
    .bc_out_key_gfirst (bc_out[9].key_gfirst),
    .bc_out_key_glast  (bc_out[9].key_glast),
    .bc_out_key_data   (bc_out[9].key_data),
    .bc_out_key_pos    (bc_out[9].key_pos),
    .bc_out_key_time   (bc_out[9].key_time),
    .bc_out_key_exp    (bc_out[9].key_exp),
    .bc_out_val_valid  (bc_out[9].val_valid),
    .bc_out_val_data   (bc_out[9].val_data),
    .bc_out_bias_we    (bc_out[9].bias_we),
    .bc_out_drain_req  (bc_out[9].drain_req),
    .bc_out_drain_hop  (bc_out[9].drain_hop),
    .qc_in_valid       (qc_in[9].valid),
    .qc_in_first       (qc_in[9].first),
    .qc_in_hop         (qc_in[9].hop),
    .qc_in_data        (qc_in[9].data),
    .qc_in_meta        (qc_in[9].meta),
    .qc_out_valid      (qc_out[9].valid),
    .qc_out_first      (qc_out[9].first),
    .qc_out_hop        (qc_out[9].hop),
    .qc_out_data       (qc_out[9].data),
    .qc_out_meta       (qc_out[9].meta),
    .rs_in_valid       (rs_in[9].valid),
    .rs_in_data        (rs_in[9].data),
    .rs_in_status      (rs_in[9].status),
    .rs_out_valid      (rs_out[9].valid),
    .rs_out_data       (rs_out[9].data),
    .rs_out_status     (rs_out[9].status)
  );

  attn_tile u_tile_10 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[10].key_valid),
    .bc_in_key_first   (bc_in[10].key_first),
    .bc_in_key_gfirst  (bc_in[10].key_gfirst),
    .bc_in_key_glast   (bc_in[10].key_glast),
    .bc_in_key_data    (bc_in[10].key_data),
    .bc_in_key_pos     (bc_in[10].key_pos),
    .bc_in_key_time    (bc_in[10].key_time),
    .bc_in_key_exp     (bc_in[10].key_exp),
    .bc_in_val_valid   (bc_in[10].val_valid),
    .bc_in_val_data    (bc_in[10].val_data),
    .bc_in_bias_we     (bc_in[10].bias_we),
    .bc_in_drain_req   (bc_in[10].drain_req),
    .bc_in_drain_hop   (bc_in[10].drain_hop),
    .bc_out_key_valid  (bc_out[10].key_valid),
    .bc_out_key_first  (bc_out[10].key_first),
    .bc_out_key_gfirst (bc_out[10].key_gfirst),
    .bc_out_key_glast  (bc_out[10].key_glast),
    .bc_out_key_data   (bc_out[10].key_data),
    .bc_out_key_pos    (bc_out[10].key_pos),
    .bc_out_key_time   (bc_out[10].key_time),
    .bc_out_key_exp    (bc_out[10].key_exp),
    .bc_out_val_valid  (bc_out[10].val_valid),
    .bc_out_val_data   (bc_out[10].val_data),
    .bc_out_bias_we    (bc_out[10].bias_we),
    .bc_out_drain_req  (bc_out[10].drain_req),
    .bc_out_drain_hop  (bc_out[10].drain_hop),
    .qc_in_valid       (qc_in[10].valid),
    .qc_in_first       (qc_in[10].first),
    .qc_in_hop         (qc_in[10].hop),
    .qc_in_data        (qc_in[10].data),
    .qc_in_meta        (qc_in[10].meta),
    .qc_out_valid      (qc_out[10].valid),
    .qc_out_first      (qc_out[10].first),
    .qc_out_hop        (qc_out[10].hop),
    .qc_out_data       (qc_out[10].data),
    .qc_out_meta       (qc_out[10].meta),
    .rs_in_valid       (rs_in[10].valid),
    .rs_in_data        (rs_in[10].data),
    .rs_in_status      (rs_in[10].status),
    .rs_out_valid      (rs_out[10].valid),
    .rs_out_data       (rs_out[10].data),
    .rs_out_status     (rs_out[10].status)
  );

  attn_tile u_tile_11 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[11].key_valid),
    .bc_in_key_first   (bc_in[11].key_first),
    .bc_in_key_gfirst  (bc_in[11].key_gfirst),
    .bc_in_key_glast   (bc_in[11].key_glast),
    .bc_in_key_data    (bc_in[11].key_data),
    .bc_in_key_pos     (bc_in[11].key_pos),
    .bc_in_key_time    (bc_in[11].key_time),
    .bc_in_key_exp     (bc_in[11].key_exp),
    .bc_in_val_valid   (bc_in[11].val_valid),
    .bc_in_val_data    (bc_in[11].val_data),
    .bc_in_bias_we     (bc_in[11].bias_we),
    .bc_in_drain_req   (bc_in[11].drain_req),
    .bc_in_drain_hop   (bc_in[11].drain_hop),
    .bc_out_key_valid  (bc_out[11].key_valid),
    .bc_out_key_first  (bc_out[11].key_first),
    .bc_out_key_gfirst (bc_out[11].key_gfirst),
    .bc_out_key_glast  (bc_out[11].key_glast),
    .bc_out_key_data   (bc_out[11].key_data),
    .bc_out_key_pos    (bc_out[11].key_pos),
    .bc_out_key_time   (bc_out[11].key_time),
    .bc_out_key_exp    (bc_out[11].key_exp),
    .bc_out_val_valid  (bc_out[11].val_valid),
    .bc_out_val_data   (bc_out[11].val_data),
    .bc_out_bias_we    (bc_out[11].bias_we),
    .bc_out_drain_req  (bc_out[11].drain_req),
    .bc_out_drain_hop  (bc_out[11].drain_hop),
    .qc_in_valid       (qc_in[11].valid),
    .qc_in_first       (qc_in[11].first),
    .qc_in_hop         (qc_in[11].hop),
    .qc_in_data        (qc_in[11].data),
    .qc_in_meta        (qc_in[11].meta),
    .qc_out_valid      (qc_out[11].valid),
    .qc_out_first      (qc_out[11].first),
    .qc_out_hop        (qc_out[11].hop),
    .qc_out_data       (qc_out[11].data),
    .qc_out_meta       (qc_out[11].meta),
    .rs_in_valid       (rs_in[11].valid),
    .rs_in_data        (rs_in[11].data),
    .rs_in_status      (rs_in[11].status),
    .rs_out_valid      (rs_out[11].valid),
    .rs_out_data       (rs_out[11].data),
    .rs_out_status     (rs_out[11].status)
  );

  attn_tile u_tile_12 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[12].key_valid),
    .bc_in_key_first   (bc_in[12].key_first),
    .bc_in_key_gfirst  (bc_in[12].key_gfirst),
    .bc_in_key_glast   (bc_in[12].key_glast),
    .bc_in_key_data    (bc_in[12].key_data),
    .bc_in_key_pos     (bc_in[12].key_pos),
    .bc_in_key_time    (bc_in[12].key_time),
    .bc_in_key_exp     (bc_in[12].key_exp),
    .bc_in_val_valid   (bc_in[12].val_valid),
    .bc_in_val_data    (bc_in[12].val_data),
    .bc_in_bias_we     (bc_in[12].bias_we),
    .bc_in_drain_req   (bc_in[12].drain_req),
    .bc_in_drain_hop   (bc_in[12].drain_hop),
    .bc_out_key_valid  (bc_out[12].key_valid),
    .bc_out_key_first  (bc_out[12].key_first),
    .bc_out_key_gfirst (bc_out[12].key_gfirst),
    .bc_out_key_glast  (bc_out[12].key_glast),
    .bc_out_key_data   (bc_out[12].key_data),
    .bc_out_key_pos    (bc_out[12].key_pos),
    .bc_out_key_time   (bc_out[12].key_time),
    .bc_out_key_exp    (bc_out[12].key_exp),
    .bc_out_val_valid  (bc_out[12].val_valid),
    .bc_out_val_data   (bc_out[12].val_data),
    .bc_out_bias_we    (bc_out[12].bias_we),
    .bc_out_drain_req  (bc_out[12].drain_req),
    .bc_out_drain_hop  (bc_out[12].drain_hop),
    .qc_in_valid       (qc_in[12].valid),
    .qc_in_first       (qc_in[12].first),
    .qc_in_hop         (qc_in[12].hop),
    .qc_in_data        (qc_in[12].data),
    .qc_in_meta        (qc_in[12].meta),
    .qc_out_valid      (qc_out[12].valid),
    .qc_out_first      (qc_out[12].first),
    .qc_out_hop        (qc_out[12].hop),
    .qc_out_data       (qc_out[12].data),
    .qc_out_meta       (qc_out[12].meta),
    .rs_in_valid       (rs_in[12].valid),
    .rs_in_data        (rs_in[12].data),
    .rs_in_status      (rs_in[12].status),
    .rs_out_valid      (rs_out[12].valid),
    .rs_out_data       (rs_out[12].data),
    .rs_out_status     (rs_out[12].status)
  );

  attn_tile u_tile_13 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[13].key_valid),
    .bc_in_key_first   (bc_in[13].key_first),
    .bc_in_key_gfirst  (bc_in[13].key_gfirst),
    .bc_in_key_glast   (bc_in[13].key_glast),
    .bc_in_key_data    (bc_in[13].key_data),
    .bc_in_key_pos     (bc_in[13].key_pos),
    .bc_in_key_time    (bc_in[13].key_time),
    .bc_in_key_exp     (bc_in[13].key_exp),
    .bc_in_val_valid   (bc_in[13].val_valid),
    .bc_in_val_data    (bc_in[13].val_data),
    .bc_in_bias_we     (bc_in[13].bias_we),
    .bc_in_drain_req   (bc_in[13].drain_req),
    .bc_in_drain_hop   (bc_in[13].drain_hop),
    .bc_out_key_valid  (bc_out[13].key_valid),
    .bc_out_key_first  (bc_out[13].key_first),
    .bc_out_key_gfirst (bc_out[13].key_gfirst),
    .bc_out_key_glast  (bc_out[13].key_glast),
    .bc_out_key_data   (bc_out[13].key_data),
    .bc_out_key_pos    (bc_out[13].key_pos),
    .bc_out_key_time   (bc_out[13].key_time),
    .bc_out_key_exp    (bc_out[13].key_exp),
    .bc_out_val_valid  (bc_out[13].val_valid),
    .bc_out_val_data   (bc_out[13].val_data),
    .bc_out_bias_we    (bc_out[13].bias_we),
    .bc_out_drain_req  (bc_out[13].drain_req),
    .bc_out_drain_hop  (bc_out[13].drain_hop),
    .qc_in_valid       (qc_in[13].valid),
    .qc_in_first       (qc_in[13].first),
    .qc_in_hop         (qc_in[13].hop),
    .qc_in_data        (qc_in[13].data),
    .qc_in_meta        (qc_in[13].meta),
    .qc_out_valid      (qc_out[13].valid),
    .qc_out_first      (qc_out[13].first),
    .qc_out_hop        (qc_out[13].hop),
    .qc_out_data       (qc_out[13].data),
    .qc_out_meta       (qc_out[13].meta),
    .rs_in_valid       (rs_in[13].valid),
    .rs_in_data        (rs_in[13].data),
    .rs_in_status      (rs_in[13].status),
    .rs_out_valid      (rs_out[13].valid),
    .rs_out_data       (rs_out[13].data),
    .rs_out_status     (rs_out[13].status)
  );

  attn_tile u_tile_14 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[14].key_valid),
    .bc_in_key_first   (bc_in[14].key_first),
    .bc_in_key_gfirst  (bc_in[14].key_gfirst),
    .bc_in_key_glast   (bc_in[14].key_glast),
    .bc_in_key_data    (bc_in[14].key_data),
    .bc_in_key_pos     (bc_in[14].key_pos),
    .bc_in_key_time    (bc_in[14].key_time),
    .bc_in_key_exp     (bc_in[14].key_exp),
    .bc_in_val_valid   (bc_in[14].val_valid),
    .bc_in_val_data    (bc_in[14].val_data),
    .bc_in_bias_we     (bc_in[14].bias_we),
    .bc_in_drain_req   (bc_in[14].drain_req),
    .bc_in_drain_hop   (bc_in[14].drain_hop),
    .bc_out_key_valid  (bc_out[14].key_valid),
    .bc_out_key_first  (bc_out[14].key_first),
    .bc_out_key_gfirst (bc_out[14].key_gfirst),
    .bc_out_key_glast  (bc_out[14].key_glast),
    .bc_out_key_data   (bc_out[14].key_data),
    .bc_out_key_pos    (bc_out[14].key_pos),
    .bc_out_key_time   (bc_out[14].key_time),
    .bc_out_key_exp    (bc_out[14].key_exp),
    .bc_out_val_valid  (bc_out[14].val_valid),
    .bc_out_val_data   (bc_out[14].val_data),
    .bc_out_bias_we    (bc_out[14].bias_we),
    .bc_out_drain_req  (bc_out[14].drain_req),
    .bc_out_drain_hop  (bc_out[14].drain_hop),
    .qc_in_valid       (qc_in[14].valid),
    .qc_in_first       (qc_in[14].first),
    .qc_in_hop         (qc_in[14].hop),
    .qc_in_data        (qc_in[14].data),
    .qc_in_meta        (qc_in[14].meta),
    .qc_out_valid      (qc_out[14].valid),
    .qc_out_first      (qc_out[14].first),
    .qc_out_hop        (qc_out[14].hop),
    .qc_out_data       (qc_out[14].data),
    .qc_out_meta       (qc_out[14].meta),
    .rs_in_valid       (rs_in[14].valid),
    .rs_in_data        (rs_in[14].data),
    .rs_in_status      (rs_in[14].status),
    .rs_out_valid      (rs_out[14].valid),
    .rs_out_data       (rs_out[14].data),
    .rs_out_status     (rs_out[14].status)
  );

  attn_tile u_tile_15 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (),
    .bc_in_key_valid   (bc_in[15].key_valid),
    .bc_in_key_first   (bc_in[15].key_first),
    .bc_in_key_gfirst  (bc_in[15].key_gfirst),
    .bc_in_key_glast   (bc_in[15].key_glast),
    .bc_in_key_data    (bc_in[15].key_data),
    .bc_in_key_pos     (bc_in[15].key_pos),
    .bc_in_key_time    (bc_in[15].key_time),
    .bc_in_key_exp     (bc_in[15].key_exp),
    .bc_in_val_valid   (bc_in[15].val_valid),
    .bc_in_val_data    (bc_in[15].val_data),
    .bc_in_bias_we     (bc_in[15].bias_we),
    .bc_in_drain_req   (bc_in[15].drain_req),
    .bc_in_drain_hop   (bc_in[15].drain_hop),
    .bc_out_key_valid  (bc_out[15].key_valid),
    .bc_out_key_first  (bc_out[15].key_first),
    .bc_out_key_gfirst (bc_out[15].key_gfirst),
    .bc_out_key_glast  (bc_out[15].key_glast),
    .bc_out_key_data   (bc_out[15].key_data),
    .bc_out_key_pos    (bc_out[15].key_pos),
    .bc_out_key_time   (bc_out[15].key_time),
    .bc_out_key_exp    (bc_out[15].key_exp),
    .bc_out_val_valid  (bc_out[15].val_valid),
    .bc_out_val_data   (bc_out[15].val_data),
    .bc_out_bias_we    (bc_out[15].bias_we),
    .bc_out_drain_req  (bc_out[15].drain_req),
    .bc_out_drain_hop  (bc_out[15].drain_hop),
    .qc_in_valid       (qc_in[15].valid),
    .qc_in_first       (qc_in[15].first),
    .qc_in_hop         (qc_in[15].hop),
    .qc_in_data        (qc_in[15].data),
    .qc_in_meta        (qc_in[15].meta),
    .qc_out_valid      (qc_out[15].valid),
    .qc_out_first      (qc_out[15].first),
    .qc_out_hop        (qc_out[15].hop),
    .qc_out_data       (qc_out[15].data),
    .qc_out_meta       (qc_out[15].meta),
    .rs_in_valid       (rs_in[15].valid),
    .rs_in_data        (rs_in[15].data),
    .rs_in_status      (rs_in[15].status),
    .rs_out_valid      (rs_out[15].valid),
    .rs_out_data       (rs_out[15].data),
    .rs_out_status     (rs_out[15].status)
  );

endmodule
