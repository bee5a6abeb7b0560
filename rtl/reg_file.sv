module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  output logic        start,
  output logic        abort,
  output logic [6:0]  seq_count,
  output logic [15:0] total_len,
  output logic [31:0] epsilon,
  input  logic [5:0]  offset_index,
  output logic [15:0] offset_value,
  output logic        bias_we,
  output logic        bias_table,
  output logic [5:0]  bias_index,
  output logic [15:0] bias_value,

  input  logic        busy,
  input  logic        batch_begin,
  input  logic        cfg_err,
  input  logic        aborted,
  input  logic        key_period,
  input  logic        row_out,
  input  logic        status_ovf,
  input  logic        status_inv
);

  // reset, registered next to the unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
  localparam logic [6:0] DEPTH = 7'(attn_pkg::BIAS_DEPTH);

  logic [9:0]        word;
  logic              hit_ctrl;
  logic              hit_status;
  logic              hit_seq_count;
  logic              hit_total_len;
  logic              hit_epsilon;
  logic              hit_info;
  logic              hit_cycles;
  logic              hit_key_periods;
  logic              hit_rows_out;
  logic              hit_offset;
  logic              hit_bias;
  logic              mapped;
  logic              read_only;
  logic              config_write;

  logic              write;
  logic              start_accept;
  logic              bias_write;
  logic [63:0]       offset_write;

  logic              starting;
  logic              unit_busy;
  logic [4:1]        status;
  logic [4:1]        status_raised;
  logic [7:0]        check_cycles;
  logic              counting;
  logic [31:0]       cycles;
  logic [31:0]       key_periods;
  logic [15:0]       rows_out;
  logic              row_sent;
  logic [63:0][15:0] offset_table;
  logic [15:0]       offset_read;

  logic              seq_count_clk;
  logic              total_len_clk;
  logic              epsilon_clk;
  logic              bias_clk;

  // decode
  assign word = acc_addr[11:2];
  assign hit_ctrl = word == 10'h000;
  assign hit_status = word == 10'h001;
  assign hit_seq_count = word == 10'h002;
  assign hit_total_len = word == 10'h003;
  assign hit_epsilon = word == 10'h004;
  assign hit_info = word == 10'h005;
  assign hit_cycles = word == 10'h008;
  assign hit_key_periods = word == 10'h009;
  assign hit_rows_out = word == 10'h00A;
  assign hit_offset = acc_addr[11:8] == 4'h1;
  assign hit_bias = acc_addr[11:9] == 3'b001 && {1'b0, acc_addr[7:2]} < DEPTH;

  assign mapped = hit_ctrl || hit_status || hit_seq_count || hit_total_len || hit_epsilon
               || hit_info || hit_cycles || hit_key_periods || hit_rows_out || hit_offset
               || hit_bias;
  assign read_only = hit_info || hit_cycles || hit_key_periods || hit_rows_out;
  assign config_write = hit_seq_count || hit_total_len || hit_epsilon || hit_offset || hit_bias
                     || (hit_ctrl && acc_wdata[0]);

  // access rules
  assign unit_busy = busy || starting;
  assign acc_err = !mapped || (acc_write && read_only) || (acc_write && unit_busy && config_write);
  assign write = acc_valid && acc_write && !acc_err;

  assign start_accept = write && hit_ctrl && acc_wdata[0];
  assign bias_write = write && hit_bias;

  for (genvar n = 0; n < 64; n++) begin : g_offset_write
    assign offset_write[n] = write && hit_offset && acc_addr[7:2] == 6'(n);
  end

  // read mux
  always_comb begin
    acc_rdata = '0;
    if (hit_status) begin
      acc_rdata[0] = unit_busy;
      acc_rdata[4:1] = status | status_raised;
    end
    if (hit_seq_count) begin
      acc_rdata[6:0] = seq_count;
    end
    if (hit_total_len) begin
      acc_rdata[15:0] = total_len;
    end
    if (hit_epsilon) begin
      acc_rdata = epsilon;
    end
    if (hit_info) begin
      acc_rdata[7:0] = 8'(attn_pkg::BIAS_DEPTH);
      acc_rdata[15:8] = 8'(attn_pkg::TILES);
    end
    if (hit_cycles) begin
      acc_rdata = cycles;
    end
    if (hit_key_periods) begin
      acc_rdata = key_periods;
    end
    if (hit_rows_out) begin
      acc_rdata[15:0] = rows_out;
    end
    if (hit_offset) begin
      acc_rdata[15:0] = offset_read;
    end
  end

  // control pulses and status
  // The scheduler may need a few cycles after start before it raises busy. starting covers
  // them, so that the configuration cannot change while it is captured and checked.
  // A status bit is read in the cycle of its pulse, which is the cycle in which busy falls
  // at the end of a batch, so that no read shows BUSY 0 without the outcome.
  assign status_raised = {aborted, status_inv, status_ovf, cfg_err};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      start <= 1'b0;
      abort <= 1'b0;
      starting <= 1'b0;
      status <= '0;
    end else begin
      start <= start_accept;
      abort <= write && hit_ctrl && acc_wdata[1] && unit_busy;
      starting <= start_accept || (starting && !busy && !cfg_err);
      status <= (status & ~(write && hit_status ? acc_wdata[4:1] : 4'b0)) | status_raised;
    end
  end

  // A performed bias write is passed on also through a core reset, since the tiles keep
  // their tables through it and each must take the write.
  always_ff @(posedge clk) begin
    bias_we <= bias_write;
  end

  // counters
  // A row is counted a cycle after its last beat, so that no path runs from
  // the me_ready port into the counter.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= row_out;
    end
  end

  // The busy cycles of the configuration check are counted aside and passed to CYCLES when
  // the batch begins, so that a refused start leaves the last batch's figures.
  always_ff @(posedge clk) begin
    if (!unit_rst_n || start_accept) begin
      check_cycles <= '0;
    end else if (unit_busy && !counting) begin
      check_cycles <= check_cycles + 8'd1;
    end
  end

  // rows_out needs only 16 bits because a batch holds at most 65,535 tokens
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      counting <= 1'b0;
      cycles <= '0;
      key_periods <= '0;
      rows_out <= '0;
    end else if (start_accept) begin
      counting <= 1'b0;
    end else if (batch_begin) begin
      counting <= 1'b1;
      cycles <= 32'(check_cycles) + 32'd1;
      key_periods <= '0;
      rows_out <= '0;
    end else if (counting) begin
      if (unit_busy) begin
        cycles <= cycles + 32'd1;
      end
      if (key_period) begin
        key_periods <= key_periods + 32'd1;
      end
      if (row_sent) begin
        rows_out <= rows_out + 16'd1;
      end
    end
  end

  // configuration registers
  clock_gate u_gate_seq_count (
    .clk     (clk),
    .en      ((write && hit_seq_count) || !unit_rst_n),
    .test_en (test_en),
    .gclk    (seq_count_clk)
  );

  always_ff @(posedge seq_count_clk) begin
    if (!unit_rst_n) begin
      seq_count <= 7'd1;
    end else begin
      seq_count <= acc_wdata[6:0];
    end
  end

  clock_gate u_gate_total_len (
    .clk     (clk),
    .en      ((write && hit_total_len) || !unit_rst_n),
    .test_en (test_en),
    .gclk    (total_len_clk)
  );

  always_ff @(posedge total_len_clk) begin
    if (!unit_rst_n) begin
      total_len <= '0;
    end else begin
      total_len <= acc_wdata[15:0];
    end
  end

  clock_gate u_gate_epsilon (
    .clk     (clk),
    .en      ((write && hit_epsilon) || !unit_rst_n),
    .test_en (test_en),
    .gclk    (epsilon_clk)
  );

  always_ff @(posedge epsilon_clk) begin
    if (!unit_rst_n) begin
      epsilon <= EPSILON_RESET;
    end else begin
      epsilon <= acc_wdata;
    end
  end

  // offset table
  for (genvar n = 0; n < 64; n++) begin : g_offset
    logic        entry_clk;
    logic [15:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (offset_write[n] || !unit_rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!unit_rst_n) begin
        entry <= '0;
      end else begin
        entry <= acc_wdata[15:0];
      end
    end

    assign offset_table[n] = entry;
  end

  // offset read ports, as and-or of decoded selects, which map smaller than mux trees
  always_comb begin
    offset_value = '0;
    offset_read = '0;
    for (int n = 0; n < 64; n++) begin
      offset_value = offset_value | (offset_table[n] & {16{offset_index == 6'(n)}});
      offset_read = offset_read | (offset_table[n] & {16{acc_addr[7:2] == 6'(n)}});
    end
  end

  // bias write forwarding
  clock_gate u_gate_bias (
    .clk     (clk),
    .en      (bias_write),
    .test_en (test_en),
    .gclk    (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_table <= acc_addr[8];
    bias_index <= acc_addr[7:2];
    bias_value <= acc_wdata[15:0];
  end

endmodule
