module isiro_attn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_APB = 4096;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_PATTERN = 262144;
  localparam int MAX_OUT = 65536;
  localparam int REPORT_LIMIT = 12;
  localparam int APB_WAIT_LIMIT = 64;
  localparam real APB_PERIOD = 10.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SEQ_COUNT = 12'h008;
  localparam logic [11:0] ADDR_TOTAL_LEN = 12'h00C;
  localparam logic [11:0] ADDR_EPSILON = 12'h010;
  localparam logic [11:0] ADDR_INFO = 12'h014;
  localparam logic [11:0] ADDR_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_KEY_PERIODS = 12'h024;
  localparam logic [11:0] ADDR_ROWS_OUT = 12'h028;
  localparam logic [11:0] ADDR_OFFSET = 12'h100;
  localparam logic [11:0] ADDR_POS_BIAS = 12'h200;
  localparam logic [11:0] ADDR_TIME_BIAS = 12'h300;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_CFG_ERR = 32'h02;
  localparam logic [31:0] STATUS_ABORTED = 32'h10;
  localparam logic [31:0] STATUS_STICKY = 32'h1E;
  localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         sp_valid = 1'b0;
  logic [255:0] sp_data = '0;
  logic         sp_ready;
  logic         me_valid;
  logic [127:0] me_data;
  logic         me_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  isiro_attn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sp_valid    (sp_valid),
    .sp_data     (sp_data),
    .sp_ready    (sp_ready),
    .me_valid    (me_valid),
    .me_data     (me_data),
    .me_ready    (me_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real   period_ns = 1.0;
  string period_arg = "";

  initial begin
    if ($value$plusargs("period_ns=%s", period_arg))
      period_ns = period_arg.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb_clk starts off the core clock grid so that the two domains have no fixed edge alignment
  initial begin
    #3.37;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // results
  int    errors = 0;
  string test_name = "";
  real   watchdog_ns = 400000.0;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH [%0t] %s", $realtime, text);
    else if (errors == REPORT_LIMIT + 1)
      $display("further mismatches not listed");
  endfunction

  function automatic void fatal(string text);
    $display("FATAL [%0t] %s", $realtime, text);
    $display("BENCH FAIL");
    $fatal(1, "bench stopped");
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    while ($realtime < watchdog_ns)
      #1000.0;
    fatal($sformatf("watchdog expired in test %s", test_name));
  end

  function automatic void extend_watchdog(real more_ns);
    if ($realtime + more_ns > watchdog_ns)
      watchdog_ns = $realtime + more_ns;
  endfunction

  // case vectors
  string        case_name = "";
  logic [31:0]  meta [16];
  logic [47:0]  apb_words [MAX_APB];
  logic [255:0] sp_beats [MAX_BEATS];
  logic [3:0]   spv_bits [MAX_PATTERN];
  logic [3:0]   mer_bits [MAX_PATTERN];
  logic [159:0] me_words [MAX_OUT];
  int           apb_count = 0;
  int           sp_count = 0;
  int           spv_count = 0;
  int           mer_count = 0;
  int           me_count = 0;

  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    text = "";
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1 || (text.len() == 1 && text != "\n"))
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic void check_file(string path, int expected_lines, int capacity);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      fatal($sformatf("cannot open %s", path));
    if (lines != expected_lines)
      fatal($sformatf("%s has %0d lines, meta.hex gives %0d", path, lines, expected_lines));
    if (lines > capacity)
      fatal($sformatf("%s has %0d lines, the bench holds %0d", path, lines, capacity));
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    check_file({folder, "meta.hex"}, 16, 16);
    $readmemh({folder, "meta.hex"}, meta);
    apb_count = int'(meta[0]);
    sp_count = int'(meta[1]);
    spv_count = int'(meta[2]);
    mer_count = int'(meta[3]);
    me_count = int'(meta[4]);
    check_file({folder, "apb.hex"}, apb_count, MAX_APB);
    check_file({folder, "sp.hex"}, sp_count, MAX_BEATS);
    check_file({folder, "spv.hex"}, spv_count, MAX_PATTERN);
    check_file({folder, "mer.hex"}, mer_count, MAX_PATTERN);
    check_file({folder, "me.hex"}, me_count, MAX_OUT);
    if (apb_count > 0)
      $readmemh({folder, "apb.hex"}, apb_words);
    if (sp_count > 0)
      $readmemh({folder, "sp.hex"}, sp_beats);
    if (spv_count > 0)
      $readmemh({folder, "spv.hex"}, spv_bits);
    if (mer_count > 0)
      $readmemh({folder, "mer.hex"}, mer_bits);
    if (me_count > 0)
      $readmemh({folder, "me.hex"}, me_words);

    // consistency of the case itself
    if (apb_count < 1 || apb_words[apb_count - 1] != {16'h0000, CTRL_START})
      fatal($sformatf("case %s: last apb.hex line is not the START write", name));
    if (sp_count < 1 || me_count < 4)
      fatal($sformatf("case %s: no beats", name));
    if (me_count != 4 * int'(meta[10]))
      fatal($sformatf("case %s: %0d output beats for %0d rows", name, me_count, meta[10]));
    if (me_words[me_count - 1][159:128] + 32'd1 != meta[6])
      fatal($sformatf("case %s: last beat cycle %0d and cycles %0d disagree",
                      name, me_words[me_count - 1][159:128], meta[6]));
    if ((meta[5] & STATUS_BUSY) != 0)
      fatal($sformatf("case %s: expected STATUS has BUSY set", name));
    case_name = name;
    extend_watchdog(period_ns * (4.0 * real'(meta[6]) + 20000.0) + 200000.0);
  endtask

  function automatic logic [31:0] programmed(input logic [11:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < apb_count - 1; i++) begin
      if (apb_words[i][43:32] == address)
        value = apb_words[i][31:0];
    end
    return value;
  endfunction

  // core-side stream engine
  bit           monitor_on = 1'b0;
  bit           traffic_on = 1'b0;
  bit           first_taken = 1'b0;
  int           next_cycle = 0;
  int           sp_index = 0;
  bit           sp_pending = 1'b0;
  int           sp_limit = 0;
  int           me_index = 0;
  int           me_limit = 0;
  int           last_beat_cycle = -1;
  bit           follow_mer = 1'b1;
  int           hold_after = -1;
  bit           me_held = 1'b0;
  bit           cycle_check = 1'b1;
  bit           accept_forbidden = 1'b0;
  bit           me_forbidden = 1'b0;
  bit           abort_sent = 1'b0;
  bit           abort_pending = 1'b0;
  int           ready_since = 0;
  bit           ready_before = 1'b1;
  int           taken_cycle [MAX_OUT];
  bit           sp_fire = 1'b0;
  bit           me_fire = 1'b0;
  bit           stall_seen = 1'b0;
  logic [127:0] stall_data = '0;
  int           release_edges = 0;
  bit           reset_unclocked = 1'b0;
  real          first_edge_ns = 0.0;

  always @(negedge rst_n) begin
    release_edges = 0;
    reset_unclocked = 1'b1;
  end

  function automatic bit spv_at(input int cycle);
    if (cycle < spv_count)
      return spv_bits[cycle][0];
    return 1'b1;
  endfunction

  function automatic bit mer_at(input int cycle);
    if (cycle < mer_count)
      return mer_bits[cycle][0];
    return 1'b1;
  endfunction

  function automatic void check_beat();
    logic [159:0] expected;
    if (!traffic_on || me_index >= me_limit) begin
      mismatch($sformatf("unexpected me_ beat 0x%032h (beat %0d of case %s, %0d allowed)",
                         me_data, me_index, case_name, me_limit));
      return;
    end
    if (!first_taken) begin
      mismatch($sformatf("me_ beat %0d before the first scratchpad beat", me_index));
      return;
    end
    expected = me_words[me_index];
    if (me_data !== expected[127:0])
      mismatch($sformatf("case %s row %0d beat %0d cycle %0d: me_data 0x%032h, expected 0x%032h",
                         case_name, me_index / 4, me_index % 4, next_cycle, me_data, expected[127:0]));
    if (cycle_check && int'(expected[159:128]) != next_cycle)
      mismatch($sformatf("case %s row %0d beat %0d: taken at cycle %0d, expected cycle %0d",
                         case_name, me_index / 4, me_index % 4, next_cycle, expected[159:128]));
    last_beat_cycle = next_cycle;
    taken_cycle[me_index] = next_cycle;
    me_index++;
    if (hold_after >= 0 && me_index == hold_after + 1)
      me_held = 1'b1;
  endfunction

  task automatic after_edge();
    if (sp_fire) begin
      sp_pending = 1'b0;
      sp_index++;
    end
    if (first_taken)
      next_cycle++;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
    reset_unclocked = 1'b0;
    sp_fire = 1'b0;
    me_fire = 1'b0;
  endtask

  task automatic drive_inputs();
    if (traffic_on) begin
      if (!sp_pending) begin
        if (sp_index < sp_limit && (sp_index == 0 || (first_taken && spv_at(next_cycle)))) begin
          sp_data = sp_beats[sp_index];
          sp_valid = 1'b1;
          sp_pending = 1'b1;
        end else begin
          sp_data = {8{32'hA5C3_5A3C ^ sp_index}};
          sp_valid = 1'b0;
        end
      end
      if (me_held)
        me_ready = 1'b0;
      else if (follow_mer && first_taken)
        me_ready = mer_at(next_cycle);
      else
        me_ready = 1'b1;
    end else begin
      sp_valid = 1'b0;
      sp_data = '0;
      me_ready = 1'b1;
    end
  endtask

  task automatic sample_outputs();
    sp_fire = sp_valid && sp_ready;
    me_fire = me_valid && me_ready;
    if (!monitor_on) begin
      stall_seen = 1'b0;
      return;
    end

    // from the assertion of rst_n up to the next clk edge the outputs keep their values, and a
    // transfer at that edge is lost with the batch
    if (reset_unclocked) begin
      stall_seen = 1'b0;
      return;
    end

    // reset and first cycle after its release
    if (!rst_n || release_edges < 3) begin
      if (sp_ready !== 1'b0 || me_valid !== 1'b0)
        mismatch($sformatf("sp_ready %b, me_valid %b with rst_n %b, %0d edges after release",
                           sp_ready, me_valid, rst_n, release_edges));
    end

    // me_ handshake rules
    // an abort withdraws a waiting beat that would open a new row, so that no later row is sent
    if (stall_seen && rst_n && !(abort_sent && me_index % 4 == 0)) begin
      if (!me_valid)
        mismatch("me_valid fell before me_ready took the beat");
      else if (me_data !== stall_data)
        mismatch($sformatf("me_data changed from 0x%032h to 0x%032h while stalled", stall_data, me_data));
    end
    if (me_forbidden && me_valid)
      mismatch($sformatf("me_valid high when no row may be sent, me_data 0x%032h", me_data));

    if (sp_fire) begin
      if (accept_forbidden || !traffic_on)
        mismatch($sformatf("scratchpad beat %0d taken when no beat may be taken", sp_index));
      else if (!first_taken) begin
        first_taken = 1'b1;
        next_cycle = 0;
        first_edge_ns = $realtime + 0.25 * period_ns;
      end
    end
    if (me_fire && !me_forbidden)
      check_beat();
    if (me_ready && !ready_before)
      ready_since = next_cycle;
    ready_before = me_ready;

    stall_seen = me_valid && !me_ready && rst_n;
    stall_data = me_data;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      after_edge();
      #(0.25 * period_ns);
      drive_inputs();
      #(0.5 * period_ns);
      sample_outputs();
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // engine state is changed at negedge, where the engine never runs
  task automatic engine_clear();
    @(negedge clk);
    traffic_on = 1'b0;
    first_taken = 1'b0;
    next_cycle = 0;
    sp_index = 0;
    sp_pending = 1'b0;
    sp_limit = sp_count;
    me_index = 0;
    me_limit = me_count;
    last_beat_cycle = -1;
    follow_mer = 1'b1;
    hold_after = -1;
    me_held = 1'b0;
    cycle_check = 1'b1;
    accept_forbidden = 1'b0;
    me_forbidden = 1'b0;
    abort_sent = 1'b0;
    abort_pending = 1'b0;
    stall_seen = 1'b0;
  endtask

  // apb master, driving 2 ns after an apb_clk edge and sampling 7 ns after it
  task automatic apb_edge();
    @(posedge apb_clk);
    #2.0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_edge();
    apb_penable = 1'b1;
    waits = 0;
    #5.0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      apb_edge();
      #5.0;
      waits++;
    end
    if (apb_pready !== 1'b1)
      fatal($sformatf("apb %s of 0x%03h got no apb_pready in %0d cycles",
                      write ? "write" : "read", address, APB_WAIT_LIMIT));
    rdata = apb_prdata;
    error = apb_pslverr;

    // from here no beat may be taken and no row may be opened
    if (abort_pending) begin
      abort_pending = 1'b0;
      accept_forbidden = 1'b1;
      me_limit = 4 * ((me_index + 3) / 4);
    end
    apb_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    apb_edge();
    apb_transfer(1'b1, address, data, rdata, error);
    if (error != expect_error)
      mismatch($sformatf("write 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d",
                         data, address, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_edge();
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    reg_read(address, data, error);
    if (error)
      mismatch($sformatf("read of 0x%03h: unexpected apb_pslverr", address));
    else if (data !== expected)
      mismatch($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic reg_reject_read(input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    reg_read(address, data, error);
    if (!error)
      mismatch($sformatf("read of 0x%03h completed without apb_pslverr", address));
  endtask

  // wait until the core side answers again after a core reset
  task automatic wait_armed(input int max_reads, output int reads);
    logic [31:0] data;
    bit          error;
    reads = 0;
    error = 1'b1;
    while (error && reads < max_reads) begin
      reg_read(ADDR_INFO, data, error);
      reads++;
    end
    if (error)
      fatal($sformatf("core side not armed after %0d reads", max_reads));
  endtask

  // reset of both domains
  task automatic power_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    monitor_on = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1.3;
    apb_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    @(negedge clk);
    monitor_on = 1'b1;
  endtask

  // batch flow
  real start_write_ns = 0.0;

  task automatic start_batch(input int hold = -1, input bit bad_bias = 1'b0, input bit tables_kept = 1'b0);
    logic [31:0] data;
    bit          error;

    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
    hold_after = hold;

    // a case writes EPSILON only when it differs from the reset value
    reg_write(ADDR_EPSILON, EPSILON_RESET, 1'b0);
    for (int i = 0; i < apb_count - 1; i++) begin
      if (!tables_kept || apb_words[i][43:32] < ADDR_POS_BIAS)
        reg_write(apb_words[i][43:32], apb_words[i][31:0], 1'b0);
    end

    // rejected bias writes of infinity would show in the rows and in STATUS.INV
    if (bad_bias) begin
      if (bias_depth < 64) begin
        reg_write(ADDR_POS_BIAS + 12'(4 * bias_depth), 32'h7F80, 1'b1);
        reg_write(ADDR_TIME_BIAS + 12'(4 * bias_depth), 32'h7F80, 1'b1);
        reg_write(12'h2FC, 32'h7F80, 1'b1);
        reg_write(12'h3FC, 32'h7F80, 1'b1);
      end
      reg_write(12'h600, 32'h7F80, 1'b1);
      reg_write(12'hB00, 32'h7F80, 1'b1);
    end

    // beat 0 is offered from the START write on
    @(negedge clk);
    traffic_on = 1'b1;
    core_cycles(2);
    apb_edge();
    start_write_ns = $realtime;
    apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
    if (error)
      mismatch("START write completed with apb_pslverr");

    reg_read(ADDR_STATUS, data, error);
    if (error)
      mismatch("STATUS read after START: apb_pslverr");
    else if (me_index < me_count && (data & (STATUS_BUSY | STATUS_CFG_ERR)) != STATUS_BUSY)
      mismatch($sformatf("STATUS 0x%08h after START, expected BUSY without CFG_ERR", data));
  endtask

  task automatic wait_beats(input int count);
    int waited;
    int limit;
    waited = 0;
    limit = int'(meta[6]) + 20000;
    while (me_index < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (me_index < count)
      fatal($sformatf("case %s: %0d of %0d output beats after %0d cycles (first beat taken %0d, %0d scratchpad beats taken)",
                      case_name, me_index, count, waited, first_taken, sp_index));
  endtask

  task automatic wait_cycle(input int cycle);
    int waited;
    waited = 0;
    while ((!first_taken || next_cycle < cycle) && waited < cycle + 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!first_taken || next_cycle < cycle)
      fatal($sformatf("case %s: cycle %0d not reached", case_name, cycle));
  endtask

  task automatic finish_batch();
    int lead_cycles;

    wait_beats(me_count);
    core_cycles(64);
    if (sp_index != sp_count || sp_pending)
      mismatch($sformatf("case %s: %0d of %0d scratchpad beats taken", case_name, sp_index, sp_count));
    @(negedge clk);
    traffic_on = 1'b0;

    reg_expect(ADDR_STATUS, meta[5]);
    reg_expect(ADDR_ROWS_OUT, meta[10]);
    reg_expect(ADDR_KEY_PERIODS, meta[11]);
    clear_status_bits(meta[5]);

    // the start of CYCLES lies between the START write and cycle 0
    lead_cycles = int'((first_edge_ns - start_write_ns) / period_ns) + 1;
    check_cycles_register(int'(meta[6]) - 2, int'(meta[6]) + lead_cycles + 3);
  endtask

  // a counter read is performed between the start and the end of its transfer
  task automatic watch_rows_out();
    int          rows_before;
    int          waited;
    logic [31:0] data;
    bit          error;
    waited = 0;
    while (me_index < me_count && waited < int'(meta[6]) + 20000) begin
      core_cycles(1500);
      waited += 1500;
      if (me_index < me_count) begin
        @(negedge clk);
        rows_before = me_index / 4;
        reg_read(ADDR_ROWS_OUT, data, error);
        if (error)
          mismatch("ROWS_OUT read during the batch: apb_pslverr");
        else if (int'(data) < rows_before || int'(data) > me_index / 4)
          mismatch($sformatf("ROWS_OUT %0d during the batch, %0d to %0d rows completed", data, rows_before, me_index / 4));
      end
    end
  endtask

  // W1C one sticky bit at a time
  task automatic clear_status_bits(input logic [31:0] status);
    logic [31:0] remaining;
    remaining = status;
    for (int b = 1; b <= 4; b++) begin
      if (status[b]) begin
        remaining[b] = 1'b0;
        reg_write(ADDR_STATUS, 32'(1) << b, 1'b0);
        reg_expect(ADDR_STATUS, remaining);
      end
    end
  endtask

  task automatic check_cycles_register(input int low, input int high);
    logic [31:0] data;
    bit          error;
    reg_read(ADDR_CYCLES, data, error);
    if (error)
      mismatch("CYCLES read: apb_pslverr");
    else if (int'(data) < low || int'(data) > high)
      mismatch($sformatf("CYCLES %0d outside %0d to %0d", data, low, high));
  endtask

  task automatic print_cycles_figure();
    if (errors != 0)
      return;
    if (last_beat_cycle + 1 != int'(meta[6])) begin
      mismatch($sformatf("last beat at cycle %0d, the model gives %0d cycles", last_beat_cycle, meta[6]));
      return;
    end
    $display("FIGURE cycles %0d", last_beat_cycle + 1);
  endtask

  task automatic print_pairs_figure();
    real rate;
    if (errors != 0)
      return;
    if (meta[9] == 0 || meta[8] <= meta[7]) begin
      mismatch($sformatf("case %s has no throughput window", case_name));
      return;
    end
    rate = 8.0 * real'(meta[9]) / real'(meta[8] - meta[7]);
    $display("window cycles %0d to %0d, %0d pairs", meta[7], meta[8], meta[9]);
    $display("FIGURE busy_pairs_per_8_cycles %0.2f", rate);
  endtask

  // vector runs
  task automatic test_vectors(input string name);
    power_up();
    load_case(name);
    start_batch();
    watch_rows_out();
    finish_batch();
    print_cycles_figure();
    if (name == "workload")
      print_pairs_figure();
  endtask

  // register map
  int bias_depth = 32;

  task automatic check_reset_values();
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_SEQ_COUNT, 32'h1);
    reg_expect(ADDR_TOTAL_LEN, 32'h0);
    reg_expect(ADDR_EPSILON, EPSILON_RESET);
    reg_expect(ADDR_CYCLES, 32'h0);
    reg_expect(ADDR_KEY_PERIODS, 32'h0);
    reg_expect(ADDR_ROWS_OUT, 32'h0);
    for (int n = 0; n < 64; n++)
      reg_expect(ADDR_OFFSET + 12'(4 * n), 32'h0);
  endtask

  task automatic read_info();
    logic [31:0] data;
    bit          error;
    reg_read(ADDR_INFO, data, error);
    if (error)
      mismatch("INFO read: apb_pslverr");
    if (data[31:16] != 16'h0 || data[15:8] != 8'd16 || data[7:0] < 8'd16 || data[7:0] > 8'd64)
      mismatch($sformatf("INFO 0x%08h: expected 16 tiles and a bias depth of 16 to 64", data));
    else
      bias_depth = int'(data[7:0]);
  endtask

  task automatic check_read_write();
    logic [15:0] pattern;

    // widths of the writable fields
    reg_write(ADDR_SEQ_COUNT, 32'hFFFF_FFFF, 1'b0);
    reg_expect(ADDR_SEQ_COUNT, 32'h7F);
    reg_write(ADDR_SEQ_COUNT, 32'h0000_002A, 1'b0);
    reg_expect(ADDR_SEQ_COUNT, 32'h2A);
    reg_write(ADDR_TOTAL_LEN, 32'hFFFF_FFFF, 1'b0);
    reg_expect(ADDR_TOTAL_LEN, 32'hFFFF);
    reg_write(ADDR_TOTAL_LEN, 32'h5A5A_1234, 1'b0);
    reg_expect(ADDR_TOTAL_LEN, 32'h1234);
    reg_write(ADDR_EPSILON, 32'hFFFF_FFFF, 1'b0);
    reg_expect(ADDR_EPSILON, 32'hFFFF_FFFF);
    reg_write(ADDR_EPSILON, 32'h1234_5678, 1'b0);
    reg_expect(ADDR_EPSILON, 32'h1234_5678);

    // every offset entry holds its own value
    for (int n = 0; n < 64; n++) begin
      pattern = 16'(n * 16'h0403) ^ 16'hA5C3;
      reg_write(ADDR_OFFSET + 12'(4 * n), {16'hDEAD, pattern}, 1'b0);
    end
    for (int n = 0; n < 64; n++) begin
      pattern = 16'(n * 16'h0403) ^ 16'hA5C3;
      reg_expect(ADDR_OFFSET + 12'(4 * n), {16'h0, pattern});
    end

    // apb_paddr[1:0] is ignored
    reg_write(ADDR_SEQ_COUNT | 12'h3, 32'h15, 1'b0);
    reg_expect(ADDR_SEQ_COUNT | 12'h1, 32'h15);
    reg_write(ADDR_OFFSET + 12'h0FE, 32'h0000_7E57, 1'b0);
    reg_expect(ADDR_OFFSET + 12'h0FC, 32'h7E57);

    // write-only registers read 0
    reg_write(ADDR_POS_BIAS, 32'h0000_3F80, 1'b0);
    reg_write(ADDR_POS_BIAS + 12'(4 * (bias_depth - 1)), 32'h0000_BF80, 1'b0);
    reg_write(ADDR_TIME_BIAS, 32'h0000_4000, 1'b0);
    reg_write(ADDR_TIME_BIAS + 12'(4 * (bias_depth - 1)), 32'h0000_C000, 1'b0);
    reg_expect(ADDR_POS_BIAS, 32'h0);
    reg_expect(ADDR_POS_BIAS + 12'(4 * (bias_depth - 1)), 32'h0);
    reg_expect(ADDR_TIME_BIAS, 32'h0);
    reg_expect(ADDR_TIME_BIAS + 12'(4 * (bias_depth - 1)), 32'h0);
    reg_expect(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_rejects();
    // unmapped, some of them aliases of mapped registers if upper bits were dropped
    reg_reject_read(12'h018);
    reg_reject_read(12'h01C);
    reg_reject_read(12'h02C);
    reg_reject_read(12'h030);
    reg_reject_read(12'h0FC);
    reg_reject_read(12'h408);
    reg_reject_read(12'h808);
    reg_reject_read(12'hFFC);
    reg_write(12'h408, 32'h33, 1'b1);
    reg_write(12'h808, 32'h34, 1'b1);
    reg_write(12'h40C, 32'h35, 1'b1);
    reg_write(12'h510, 32'h36, 1'b1);
    reg_write(12'h018, 32'h37, 1'b1);
    reg_write(12'h02C, 32'h38, 1'b1);
    reg_write(12'hC04, 32'h1E, 1'b1);
    reg_write(12'h904, 32'h1E, 1'b1);

    // bias entries past the depth
    reg_reject_read(ADDR_POS_BIAS + 12'(4 * bias_depth));
    reg_reject_read(ADDR_TIME_BIAS + 12'(4 * bias_depth));
    reg_reject_read(12'h3FC);
    reg_write(ADDR_POS_BIAS + 12'(4 * bias_depth), 32'h3F80, 1'b1);
    reg_write(ADDR_TIME_BIAS + 12'(4 * bias_depth), 32'h3F80, 1'b1);
    reg_write(12'h2FC, 32'h3F80, bias_depth <= 63);
    reg_write(12'h3FC, 32'h3F80, bias_depth <= 63);

    // read-only registers
    reg_write(ADDR_INFO, 32'h0000_FFFF, 1'b1);
    reg_write(ADDR_CYCLES, 32'h0000_0055, 1'b1);
    reg_write(ADDR_KEY_PERIODS, 32'h0000_0066, 1'b1);
    reg_write(ADDR_ROWS_OUT, 32'h0000_0077, 1'b1);
    reg_expect(ADDR_CYCLES, 32'h0);
    reg_expect(ADDR_KEY_PERIODS, 32'h0);
    reg_expect(ADDR_ROWS_OUT, 32'h0);

    // none of the rejected writes landed anywhere
    reg_expect(ADDR_SEQ_COUNT, 32'h15);
    reg_expect(ADDR_TOTAL_LEN, 32'h1234);
    reg_expect(ADDR_EPSILON, 32'h1234_5678);
    reg_expect(ADDR_OFFSET + 12'h010, {16'h0, 16'(4 * 16'h0403) ^ 16'hA5C3});
    reg_expect(ADDR_STATUS, 32'h0);
  endtask

  task automatic restore_defaults();
    reg_write(ADDR_SEQ_COUNT, 32'h1, 1'b0);
    reg_write(ADDR_TOTAL_LEN, 32'h0, 1'b0);
    reg_write(ADDR_EPSILON, EPSILON_RESET, 1'b0);
    for (int n = 0; n < 64; n++)
      reg_write(ADDR_OFFSET + 12'(4 * n), 32'h0, 1'b0);
  endtask

  // a START that must fail its check without taking a beat
  task automatic bad_start(input string what, input int count, input int total);
    int errors_before;

    errors_before = errors;

    reg_write(ADDR_SEQ_COUNT, 32'(count), 1'b0);
    reg_write(ADDR_TOTAL_LEN, 32'(total), 1'b0);
    engine_clear();
    @(negedge clk);
    sp_limit = 1;
    accept_forbidden = 1'b1;
    me_forbidden = 1'b1;
    traffic_on = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START, 1'b0);
    reg_expect(ADDR_STATUS, STATUS_CFG_ERR);
    core_cycles(100);
    if (!sp_valid)
      mismatch("scratchpad beat not offered");
    reg_expect(ADDR_STATUS, STATUS_CFG_ERR);
    reg_expect(ADDR_ROWS_OUT, 32'h0);

    // W1C: zeros leave the bit, a one clears it
    reg_write(ADDR_STATUS, 32'h0, 1'b0);
    reg_expect(ADDR_STATUS, STATUS_CFG_ERR);
    reg_write(ADDR_STATUS, STATUS_CFG_ERR, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
    if (errors != errors_before)
      $display("the mismatches above come from the bad table with %s", what);
  endtask

  task automatic check_bad_tables();
    // sequence counts out of range over a table of zeros, which is valid for any count
    bad_start("SEQ_COUNT 0", 0, 16);
    bad_start("SEQ_COUNT 65", 65, 16);
    bad_start("SEQ_COUNT 127", 127, 16);

    // decreasing offsets
    reg_write(ADDR_OFFSET + 12'h000, 32'd0, 1'b0);
    reg_write(ADDR_OFFSET + 12'h004, 32'd100, 1'b0);
    reg_write(ADDR_OFFSET + 12'h008, 32'd50, 1'b0);
    bad_start("decreasing offsets", 3, 200);

    // offset above TOTAL_LEN
    reg_write(ADDR_OFFSET + 12'h004, 32'd40, 1'b0);
    bad_start("offset above TOTAL_LEN", 2, 30);
    reg_write(ADDR_OFFSET + 12'h000, 32'd5, 1'b0);
    bad_start("first offset above TOTAL_LEN", 1, 4);

    // a decrease in the last entry of a full table
    for (int n = 0; n < 64; n++)
      reg_write(ADDR_OFFSET + 12'(4 * n), 32'(2 * n), 1'b0);
    reg_write(ADDR_OFFSET + 12'h0FC, 32'd123, 1'b0);
    bad_start("decrease at entry 63", 64, 200);
    reg_write(ADDR_OFFSET + 12'h0FC, 32'd126, 1'b0);
    bad_start("entry 63 above TOTAL_LEN", 64, 125);
  endtask

  // writes while busy
  task automatic busy_writes();
    logic [31:0] data;
    bit          error;
    logic [31:0] seq_count_value;
    logic [31:0] total_len_value;
    logic [31:0] epsilon_value;
    logic [31:0] offset_value;

    seq_count_value = programmed(ADDR_SEQ_COUNT, 32'h1);
    total_len_value = programmed(ADDR_TOTAL_LEN, 32'h0);
    epsilon_value = programmed(ADDR_EPSILON, EPSILON_RESET);
    offset_value = programmed(ADDR_OFFSET, 32'h0);

    reg_write(ADDR_SEQ_COUNT, 32'h9, 1'b1);
    reg_write(ADDR_TOTAL_LEN, 32'h0777, 1'b1);
    reg_write(ADDR_EPSILON, 32'h3F80_0000, 1'b1);
    reg_write(ADDR_OFFSET, 32'h0003, 1'b1);
    reg_write(ADDR_POS_BIAS, 32'h7F80, 1'b1);
    reg_write(ADDR_TIME_BIAS + 12'(4 * (bias_depth - 1)), 32'h7F80, 1'b1);
    reg_write(ADDR_CTRL, CTRL_START, 1'b1);
    reg_write(ADDR_STATUS, 32'h0, 1'b0);
    reg_expect(ADDR_SEQ_COUNT, seq_count_value);
    reg_expect(ADDR_TOTAL_LEN, total_len_value & 32'hFFFF);
    reg_expect(ADDR_EPSILON, epsilon_value);
    reg_expect(ADDR_OFFSET, offset_value & 32'hFFFF);
    reg_read(ADDR_STATUS, data, error);
    if (error || (data & (STATUS_BUSY | STATUS_CFG_ERR | STATUS_ABORTED)) != STATUS_BUSY)
      mismatch($sformatf("STATUS 0x%08h while busy, error %0d", data, error));
  endtask

  // after an abort, BUSY falls exactly when ABORTED rises
  task automatic wait_aborted(input int max_reads);
    logic [31:0] data;
    bit          error;
    int          reads;

    reads = 0;
    data = STATUS_BUSY;
    while (!data[4] && reads < max_reads) begin
      reg_read(ADDR_STATUS, data, error);
      reads++;
      if (error)
        mismatch("STATUS read after the abort: apb_pslverr");
      else if (data[0] == data[4] || data[1])
        mismatch($sformatf("STATUS 0x%08h after the abort, expected BUSY or ABORTED alone", data));
    end
    if (!data[4])
      mismatch($sformatf("STATUS 0x%08h after %0d reads, ABORTED not raised", data, reads));
  endtask

  // OVF and INV may stand from rows sent before the abort
  task automatic expect_aborted_idle();
    logic [31:0] data;
    bit          error;

    reg_read(ADDR_STATUS, data, error);
    if (error || (data & (STATUS_BUSY | STATUS_CFG_ERR | STATUS_ABORTED)) != STATUS_ABORTED)
      mismatch($sformatf("STATUS 0x%08h after the abort, expected ABORTED without BUSY, error %0d",
                         data, error));
  endtask

  // abort with me_ready low, either with two beats of a row sent or at a row boundary
  task automatic abort_batch(input bit part_sent);
    logic [31:0] data;
    bit          error;
    int          row;

    start_batch();
    if (part_sent)
      busy_writes();

    @(negedge clk);
    row = (me_index + 3) / 4;
    hold_after = part_sent ? 4 * row + 1 : 4 * row + 3;
    if (4 * row + 8 > me_count)
      fatal($sformatf("case %s is too short for the abort, %0d rows out of %0d",
                      case_name, row, me_count / 4));
    wait_beats(hold_after + 1);
    core_cycles(40);
    wait_cycle(int'(me_words[hold_after + 1][159:128]) + 1);
    if (!me_valid || me_data !== me_words[hold_after + 1][127:0])
      mismatch("beat not held on me_ before the abort");

    @(negedge clk);
    abort_sent = 1'b1;
    abort_pending = 1'b1;
    reg_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    $display("ABORT written by cycle %0d after %0d beats, %0d scratchpad beats taken", next_cycle, me_index, sp_index);
    cycle_check = 1'b0;
    if (!sp_valid)
      mismatch("no scratchpad beat offered at the abort");

    // a part-sent row keeps the unit busy for as long as me_ready is low, a held first beat does not
    core_cycles(100);
    for (int i = 0; i < 3; i++) begin
      reg_read(ADDR_STATUS, data, error);
      if (error)
        mismatch("STATUS read after the abort: apb_pslverr");
      else if (part_sent && (data & (STATUS_BUSY | STATUS_CFG_ERR | STATUS_ABORTED)) != STATUS_BUSY)
        mismatch($sformatf("STATUS 0x%08h with a row part sent after the abort", data));
      else if (!part_sent && (data & (STATUS_BUSY | STATUS_CFG_ERR | STATUS_ABORTED)) != STATUS_ABORTED)
        mismatch($sformatf("STATUS 0x%08h after the abort at a row boundary", data));
    end
    reg_expect(ADDR_ROWS_OUT, 32'(part_sent ? row : row + 1));

    // the rest of a part-sent row is held in the unit, so it leaves in consecutive cycles
    @(negedge clk);
    me_held = 1'b0;
    follow_mer = 1'b0;
    wait_beats(me_limit);
    @(negedge clk);
    me_forbidden = 1'b1;
    if (part_sent && (taken_cycle[4 * row + 2] != ready_since || taken_cycle[4 * row + 3] != ready_since + 1))
      mismatch($sformatf("rest of row %0d taken in cycles %0d and %0d, me_ready high from cycle %0d",
                         row, taken_cycle[4 * row + 2], taken_cycle[4 * row + 3], ready_since));
    wait_aborted(4);
    reg_expect(ADDR_ROWS_OUT, 32'(row + 1));
    core_cycles(300);
    expect_aborted_idle();
    if (!sp_valid)
      mismatch("no scratchpad beat offered after the abort");

    // ABORTED is W1C and an idle abort does nothing
    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
  endtask

  // abort with me_ready high, while the rows of a group leave
  task automatic abort_flowing(input int cycle);
    int beats_before;
    int beats_after;

    start_batch();
    wait_cycle(cycle);
    @(negedge clk);
    beats_before = me_index;
    abort_sent = 1'b1;
    abort_pending = 1'b1;
    reg_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    wait_aborted(6);
    beats_after = me_index;
    $display("ABORT written from cycle %0d, %0d beats before, %0d after", cycle, beats_before, beats_after);

    // rows that were begun are completed in their usual cycles, and no row is opened after the write
    if (beats_after % 4 != 0 || beats_after < 4 * ((beats_before + 3) / 4) || beats_after > me_limit)
      mismatch($sformatf("%0d beats after an abort written with %0d beats out, at most %0d allowed",
                         beats_after, beats_before, me_limit));
    @(negedge clk);
    me_forbidden = 1'b1;
    core_cycles(100);
    reg_expect(ADDR_ROWS_OUT, 32'(beats_after / 4));
    expect_aborted_idle();
    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
  endtask

  // abort during the check of a full offset table, before any key period can start
  task automatic abort_in_check();
    logic [31:0] data;
    bit          error;
    real         elapsed;

    if (programmed(ADDR_SEQ_COUNT, 32'h1) != 32'd64)
      fatal($sformatf("case %s has no full offset table", case_name));
    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    engine_clear();
    for (int i = 0; i < apb_count - 1; i++) begin
      if (apb_words[i][43:32] < ADDR_POS_BIAS)
        reg_write(apb_words[i][43:32], apb_words[i][31:0], 1'b0);
    end

    @(negedge clk);
    me_forbidden = 1'b1;
    traffic_on = 1'b1;
    core_cycles(2);
    apb_edge();
    start_write_ns = $realtime;
    apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
    if (error)
      mismatch("START write completed with apb_pslverr");

    // back to back, so that the abort is performed while the 65-cycle check runs
    abort_sent = 1'b1;
    abort_pending = 1'b1;
    apb_transfer(1'b1, ADDR_CTRL, CTRL_ABORT, data, error);
    if (error)
      mismatch("ABORT write completed with apb_pslverr");

    // the check takes 65 cycles and the first group's loads 128 more before any key period
    elapsed = ($realtime - start_write_ns) / period_ns;
    $display("ABORT completed %0.1f cycles after the START write began, %0d scratchpad beats taken",
             elapsed, sp_index);
    if (elapsed > 190.0)
      fatal("ABORT write too late for the configuration check");
    wait_aborted(4);
    core_cycles(100);
    expect_aborted_idle();
    reg_expect(ADDR_ROWS_OUT, 32'h0);
    reg_expect(ADDR_KEY_PERIODS, 32'h0);
    if (!sp_valid)
      mismatch("no scratchpad beat offered after the abort");
    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
  endtask

  task automatic test_regs();
    string batch_case;
    string abort_case;

    power_up();
    read_info();
    check_reset_values();
    check_read_write();
    check_rejects();
    restore_defaults();
    check_bad_tables();
    restore_defaults();

    abort_case = "workload";
    void'($value$plusargs("abort_case=%s", abort_case));
    load_case(abort_case);
    abort_batch(1'b1);
    abort_batch(1'b0);

    batch_case = "stalls";
    void'($value$plusargs("case=%s", batch_case));
    load_case(batch_case);
    start_batch(-1, 1'b1);
    finish_batch();
  endtask

  // aborts in the check, and while rows leave at full rate
  task automatic test_abort();
    string check_case;
    string abort_case;
    string batch_case;
    int    first_cycle;

    power_up();
    check_case = "edges64";
    void'($value$plusargs("check_case=%s", check_case));
    load_case(check_case);
    abort_in_check();

    abort_case = "workload";
    void'($value$plusargs("abort_case=%s", abort_case));
    load_case(abort_case);
    if (me_count < 64)
      fatal($sformatf("case %s is too short for the aborts", abort_case));
    first_cycle = int'(me_words[8][159:128]);
    for (int k = 0; k < 8; k++)
      abort_flowing(first_cycle + 13 * k);

    batch_case = "edges";
    void'($value$plusargs("case=%s", batch_case));
    load_case(batch_case);
    start_batch();
    finish_batch();
  endtask

  // core reset alone
  task automatic short_core_pulse(input logic [11:0] address, input logic [31:0] value,
                                  input logic [31:0] reset_value, input real offset_ns, input real width_ns);
    logic [31:0] data;
    bit          error;
    int          reads;

    // offset counts from the apb_clk edge that samples the setup phase
    apb_edge();
    fork
      apb_transfer(1'b1, address, value, data, error);
      begin
        #(APB_PERIOD - 2.0 + offset_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
    join
    if (!error)
      mismatch($sformatf("write to 0x%03h with a %0.1f ns rst_n pulse at %0.1f ns: no apb_pslverr",
                         address, width_ns, offset_ns));
    wait_armed(16, reads);
    reg_expect(address, reset_value);
    $display("rst_n pulse of %0.1f ns at %0.2f ns: apb_pslverr %0d, answered again after %0d reads",
             width_ns, offset_ns, error, reads);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    int          reads;
    int          held_cycle;
    string       batch_case;

    batch_case = "stalls";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);
    if (me_count < 16)
      fatal($sformatf("case %s is too short for the reset test", batch_case));

    // rows pile up behind me_ready low, with row 1 part sent
    start_batch(5);
    wait_beats(6);
    held_cycle = int'(me_words[11][159:128]) + 40;
    wait_cycle(held_cycle);
    if (!me_valid || me_data !== me_words[6][127:0])
      mismatch("row 1 not held on me_ before the core reset");

    // reset in mid-traffic, the scratchpad keeps offering
    @(negedge clk);
    accept_forbidden = 1'b1;
    me_forbidden = 1'b1;
    me_held = 1'b0;
    follow_mer = 1'b0;
    $display("rst_n asserted at cycle %0d, %0d beats out, me_valid %b", next_cycle, me_index, me_valid);
    #(0.13 * period_ns);
    rst_n = 1'b0;
    core_cycles(25);
    #(0.41 * period_ns);
    rst_n = 1'b1;

    // the first apb_clk cycle after release
    apb_edge();
    apb_transfer(1'b1, ADDR_EPSILON, 32'h3F80_0000, data, error);
    if (!error)
      mismatch("write in the first apb_clk cycle after rst_n: no apb_pslverr");
    wait_armed(16, reads);
    $display("core side answered again after %0d reads", reads);
    reg_expect(ADDR_EPSILON, EPSILON_RESET);
    check_reset_values();
    core_cycles(100);

    // pulses shorter than an apb_clk period with a write pending
    short_core_pulse(ADDR_EPSILON, 32'h3F80_0000, EPSILON_RESET, -6.0, 2.5);
    short_core_pulse(ADDR_SEQ_COUNT, 32'h21, 32'h1, -4.3, 0.4);
    short_core_pulse(ADDR_TOTAL_LEN, 32'h1234, 32'h0, -2.2, 4.0);
    short_core_pulse(ADDR_OFFSET + 12'h014, 32'h0777, 32'h0, -0.6, 1.7);
    short_core_pulse(ADDR_EPSILON, 32'h4000_0000, EPSILON_RESET, 0.35, 3.1);
    short_core_pulse(ADDR_SEQ_COUNT, 32'h05, 32'h1, 0.9, 6.5);
    if (me_valid)
      mismatch("me_valid high after the core resets");
    engine_clear();

    // a whole batch afterwards
    load_case(batch_case);
    start_batch();
    finish_batch();

    test_mode_reset();
  endtask

  // test mode passes the reset pin around the synchronizer
  task automatic test_mode_reset();
    int reads;

    reg_write(ADDR_TOTAL_LEN, 32'h0123, 1'b0);
    @(negedge clk);
    test_mode = 1'b1;
    core_cycles(20);
    reg_expect(ADDR_TOTAL_LEN, 32'h0123);

    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    wait_armed(16, reads);
    reg_expect(ADDR_TOTAL_LEN, 32'h0);
    $display("test mode: core reset by rst_n, answered again after %0d reads", reads);

    @(negedge clk);
    test_mode = 1'b0;
    core_cycles(20);
    reg_write(ADDR_TOTAL_LEN, 32'h0456, 1'b0);
    reg_expect(ADDR_TOTAL_LEN, 32'h0456);
  endtask

  // apb reset alone
  task automatic apb_reset_pulse(input bit during_access, input logic [11:0] address,
                                 input real phase_ns, input real width_ns);
    logic [31:0] data;
    bit          error;

    // phase counts from the apb_clk edge that samples the setup phase
    apb_edge();
    if (during_access) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
    end
    @(posedge apb_clk);
    if (phase_ns > 2.0) begin
      #2.0;
      apb_penable = during_access;
      #(phase_ns - 2.0);
    end else
      #(phase_ns);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // the slave is idle from the first edge of the reset on
    fork
      begin
        #(width_ns);
        apb_rst_n = 1'b1;
      end
      begin
        @(posedge apb_clk);
        while (!apb_rst_n) begin
          #0.5;
          if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
            mismatch($sformatf("apb_pready %b, apb_pslverr %b during apb_rst_n", apb_pready, apb_pslverr));
        end
      end
    join

    // the first apb_clk cycle after release
    apb_edge();
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error);
    if (error)
      mismatch("read in the first apb_clk cycle after apb_rst_n: apb_pslverr");
    else if (me_index < me_count && (data & (STATUS_BUSY | STATUS_CFG_ERR)) != STATUS_BUSY)
      mismatch($sformatf("STATUS 0x%08h after apb_rst_n, expected BUSY", data));
    $display("apb_rst_n for %0.1f ns at cycle %0d, %0d of %0d beats out", width_ns, next_cycle, me_index, me_count);
  endtask

  task automatic test_apb_reset();
    string batch_case;

    batch_case = "stalls";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);
    start_batch();

    wait_cycle(int'(meta[6]) / 4);
    apb_reset_pulse(1'b1, ADDR_ROWS_OUT, 3.7, 31.3);
    reg_expect(ADDR_SEQ_COUNT, programmed(ADDR_SEQ_COUNT, 32'h1));
    wait_cycle(int'(meta[6]) / 2);
    apb_reset_pulse(1'b1, ADDR_KEY_PERIODS, 11.0, 4.6);
    reg_expect(ADDR_TOTAL_LEN, programmed(ADDR_TOTAL_LEN, 32'h0) & 32'hFFFF);
    wait_cycle(int'(meta[6]) * 3 / 4);
    apb_reset_pulse(1'b0, ADDR_STATUS, 4.4, 6.0);
    reg_expect(ADDR_EPSILON, programmed(ADDR_EPSILON, EPSILON_RESET));
    finish_batch();
    print_cycles_figure();
  endtask

  // restart without a reset
  task automatic show_counters(input string when);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] periods;
    logic [31:0] rows;
    bit          error;

    reg_read(ADDR_STATUS, status, error);
    reg_read(ADDR_CYCLES, cycles, error);
    reg_read(ADDR_KEY_PERIODS, periods, error);
    reg_read(ADDR_ROWS_OUT, rows, error);
    $display("%s: STATUS 0x%08h, CYCLES %0d, KEY_PERIODS %0d, ROWS_OUT %0d", when, status, cycles, periods, rows);
  endtask

  // a batch that must run like the first one after a reset, whatever ended before it
  task automatic batch_after(input string preceding);
    int waited;

    start_batch();
    waited = 0;
    while (!first_taken && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!first_taken) begin
      mismatch($sformatf("case %s after %s: no scratchpad beat taken in %0d cycles after START",
                         case_name, preceding, waited));
      show_counters("batch that did not run");
      engine_clear();
      return;
    end
    finish_batch();
    $display("case %s after %s: %0d rows, last beat at cycle %0d", case_name, preceding, me_index / 4, last_beat_cycle);
  endtask

  task automatic empty_batch();
    logic [31:0] data;
    bit          error;
    int          reads;

    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_write(ADDR_SEQ_COUNT, 32'h1, 1'b0);
    reg_write(ADDR_TOTAL_LEN, 32'h0, 1'b0);
    reg_write(ADDR_OFFSET, 32'h0, 1'b0);
    engine_clear();
    @(negedge clk);
    sp_limit = 1;
    accept_forbidden = 1'b1;
    me_forbidden = 1'b1;
    traffic_on = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START, 1'b0);

    reads = 0;
    data = STATUS_BUSY;
    while (data[0] && reads < 8) begin
      reg_read(ADDR_STATUS, data, error);
      reads++;
      if (error)
        mismatch("STATUS read in a batch of no tokens: apb_pslverr");
    end
    if (data !== 32'h0)
      mismatch($sformatf("STATUS 0x%08h after %0d reads in a batch of no tokens, expected 0", data, reads));
    reg_expect(ADDR_ROWS_OUT, 32'h0);
    reg_expect(ADDR_KEY_PERIODS, 32'h0);
    core_cycles(100);
    if (!sp_valid)
      mismatch("scratchpad beat not offered");
    engine_clear();
  endtask

  task automatic test_restart();
    string batch_case;
    int    stream_end;
    int    waited;

    batch_case = "numerics";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);

    // the cycle by which every scratchpad beat has been taken
    start_batch();
    waited = 0;
    while (sp_index < sp_count && waited < int'(meta[6]) + 20000) begin
      @(negedge clk);
      waited++;
    end
    stream_end = next_cycle;
    finish_batch();
    if (me_count < 8 || int'(me_words[me_count - 8][159:128]) <= stream_end)
      fatal($sformatf("case %s sends fewer than two rows after its last scratchpad beat", batch_case));
    batch_after("a batch that ended normally");

    empty_batch();
    batch_after("a batch of no tokens");

    abort_flowing(stream_end + 1);
    batch_after("an abort once the stream had ended");

    // ABORT while idle, once the last row has left
    reg_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0);
    batch_after("an ABORT written while idle");
  endtask

  // refused starts keep the counters of the last batch
  task automatic refused_start(input string what);
    logic [31:0] previous [3];
    logic [31:0] data;
    bit          error;
    logic [11:0] counters [3];
    string       names [3];

    counters = '{ADDR_CYCLES, ADDR_KEY_PERIODS, ADDR_ROWS_OUT};
    names = '{"CYCLES", "KEY_PERIODS", "ROWS_OUT"};
    for (int i = 0; i < 3; i++) begin
      reg_read(counters[i], previous[i], error);
      if (error)
        mismatch($sformatf("%s read: apb_pslverr", names[i]));
    end

    engine_clear();
    @(negedge clk);
    sp_limit = 1;
    accept_forbidden = 1'b1;
    me_forbidden = 1'b1;
    traffic_on = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START, 1'b0);
    core_cycles(100);
    reg_expect(ADDR_STATUS, STATUS_CFG_ERR);
    for (int i = 0; i < 3; i++) begin
      reg_read(counters[i], data, error);
      if (error)
        mismatch($sformatf("%s read: apb_pslverr", names[i]));
      else if (data !== previous[i])
        mismatch($sformatf("%s %0d after a START refused for %s, %0d before it", names[i], data, what, previous[i]));
    end
    if (!sp_valid)
      mismatch("scratchpad beat not offered");
    reg_write(ADDR_STATUS, STATUS_CFG_ERR, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0);
    engine_clear();
  endtask

  task automatic test_refused();
    string batch_case;

    batch_case = "numerics";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);
    start_batch();
    finish_batch();

    reg_write(ADDR_SEQ_COUNT, 32'd0, 1'b0);
    refused_start("SEQ_COUNT 0");
    reg_write(ADDR_SEQ_COUNT, 32'd65, 1'b0);
    refused_start("SEQ_COUNT 65");
    reg_write(ADDR_SEQ_COUNT, 32'd2, 1'b0);
    reg_write(ADDR_OFFSET, 32'd0, 1'b0);
    reg_write(ADDR_OFFSET + 12'h004, 32'd9, 1'b0);
    reg_write(ADDR_TOTAL_LEN, 32'd8, 1'b0);
    refused_start("OFFSET[1] above TOTAL_LEN");
    reg_write(ADDR_OFFSET, 32'd5, 1'b0);
    reg_write(ADDR_OFFSET + 12'h004, 32'd3, 1'b0);
    refused_start("decreasing offsets");

    // the counters restart with the next batch that passes
    batch_after("refused STARTs");
  endtask

  // STATUS at the end of a batch
  task automatic check_end_read(input logic [31:0] data, input bit error, input logic [31:0] outcome,
                                input string when);
    if (error)
      mismatch($sformatf("STATUS read %s: apb_pslverr", when));
    else if (data[0] && (data & (STATUS_CFG_ERR | STATUS_ABORTED)) != 32'h0)
      mismatch($sformatf("STATUS 0x%08h %s, BUSY with an outcome", data, when));
    else if (!data[0] && (data & (STATUS_CFG_ERR | STATUS_ABORTED)) != outcome)
      mismatch($sformatf("STATUS 0x%08h %s, BUSY 0 without %s alone", data, when,
                         outcome == STATUS_ABORTED ? "ABORTED" : "CFG_ERR"));
  endtask

  // row 0 part sent, ABORT, and me_ready released a set number of cycles after an apb_clk edge,
  // with a STATUS read started at the next apb_clk edge
  task automatic abort_and_release(input int release_cycles, input bit tables_kept, output bit ended);
    logic [31:0] data;
    bit          error;
    int          reads;

    start_batch(1, 1'b0, tables_kept);
    wait_beats(2);
    wait_cycle(int'(me_words[2][159:128]) + 1);
    if (!me_valid || me_data !== me_words[2][127:0])
      mismatch("beat 2 of row 0 not held on me_ before the abort");
    @(negedge clk);
    abort_sent = 1'b1;
    abort_pending = 1'b1;
    reg_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    cycle_check = 1'b0;
    core_cycles(200);

    @(posedge apb_clk);
    fork
      begin
        core_cycles(release_cycles);
        me_held = 1'b0;
        follow_mer = 1'b0;
      end
      reg_read(ADDR_STATUS, data, error);
    join
    ended = !error && !data[0];
    check_end_read(data, error, STATUS_ABORTED,
                   $sformatf("with me_ready released %0d cycles after the apb_clk edge", release_cycles));

    reads = 0;
    while ((error || data[0]) && reads < 8) begin
      reg_read(ADDR_STATUS, data, error);
      reads++;
      check_end_read(data, error, STATUS_ABORTED, "after the release");
    end
    if (error || data[0])
      mismatch($sformatf("STATUS 0x%08h, BUSY %0d reads after the release", data, reads));
    wait_beats(me_limit);
    @(negedge clk);
    me_forbidden = 1'b1;
    reg_expect(ADDR_ROWS_OUT, 32'h1);

    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    wait_armed(16, reads);
    engine_clear();
  endtask

  // CFG_ERR from the last entry of an offset table of SEQ_COUNT entries, read straight behind START
  task automatic refusal_end(input int count, output bit ended);
    logic [31:0] data;
    bit          error;
    int          reads;

    for (int n = 0; n < 64; n++) begin
      if (n == count - 1)
        reg_write(ADDR_OFFSET + 12'(4 * n), 32'hFFFF, 1'b0);
      else if (n == bad_entry)
        reg_write(ADDR_OFFSET + 12'(4 * n), 32'(n + 1), 1'b0);
    end
    bad_entry = count - 1;
    reg_write(ADDR_SEQ_COUNT, 32'(count), 1'b0);
    apb_edge();
    apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
    if (error)
      mismatch("START write completed with apb_pslverr");
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error);
    ended = !error && !data[0];
    check_end_read(data, error, STATUS_CFG_ERR, $sformatf("straight behind START with SEQ_COUNT %0d", count));

    reads = 1;
    while ((error || data[0]) && reads < 8) begin
      reg_read(ADDR_STATUS, data, error);
      reads++;
      check_end_read(data, error, STATUS_CFG_ERR, $sformatf("%0d reads after START with SEQ_COUNT %0d", reads, count));
    end
    if (error || data[0])
      mismatch($sformatf("STATUS 0x%08h, BUSY %0d reads after START with SEQ_COUNT %0d", data, reads, count));
    reg_write(ADDR_STATUS, STATUS_CFG_ERR, 1'b0);
  endtask

  int bad_entry = -1;

  task automatic test_status_end();
    string batch_case;
    int    early;
    int    late;
    int    middle;
    bit    ended;

    batch_case = "seq17";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);
    if (me_count < 8)
      fatal($sformatf("case %s is too short for the abort", batch_case));

    // bisect the release until the read lands on the cycle in which BUSY falls
    early = 0;
    late = int'(60.0 / period_ns) + 1;
    abort_and_release(early, 1'b0, ended);
    if (!ended)
      fatal($sformatf("STATUS read shows BUSY with me_ready released %0d cycles after the apb_clk edge", early));
    abort_and_release(late, 1'b1, ended);
    if (ended)
      fatal($sformatf("STATUS read shows BUSY 0 with me_ready released %0d cycles after the apb_clk edge", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      abort_and_release(middle, 1'b1, ended);
      if (ended)
        early = middle;
      else
        late = middle;
    end
    $display("STATUS read in the cycle in which BUSY falls with me_ready released %0d cycles after the apb_clk edge",
             early);

    // bisect the table length until the read lands on the cycle in which the check fails
    engine_clear();
    reg_write(ADDR_STATUS, STATUS_STICKY, 1'b0);
    reg_write(ADDR_TOTAL_LEN, 32'hFFFE, 1'b0);
    for (int n = 0; n < 64; n++)
      reg_write(ADDR_OFFSET + 12'(4 * n), 32'(n + 1), 1'b0);
    bad_entry = -1;
    early = 1;
    late = 64;
    refusal_end(early, ended);
    if (!ended)
      fatal($sformatf("STATUS read straight behind START shows BUSY with SEQ_COUNT %0d", early));
    refusal_end(late, ended);
    if (ended)
      fatal($sformatf("STATUS read straight behind START shows BUSY 0 with SEQ_COUNT %0d", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      refusal_end(middle, ended);
      if (ended)
        early = middle;
      else
        late = middle;
    end
    $display("STATUS read in the cycle in which the check fails with SEQ_COUNT %0d", early);
  endtask

  // core reset during a bias write
  // after a core reset only the registers that differ from their reset values are written
  task automatic start_after_reset();
    logic [31:0] data;
    bit          error;
    logic [11:0] address;
    logic [31:0] value;

    engine_clear();
    for (int i = 0; i < apb_count - 1; i++) begin
      address = apb_words[i][43:32];
      value = apb_words[i][31:0];
      if (address < ADDR_POS_BIAS
          && value != (address == ADDR_SEQ_COUNT ? 32'h1 : address == ADDR_EPSILON ? EPSILON_RESET : 32'h0))
        reg_write(address, value, 1'b0);
    end
    @(negedge clk);
    traffic_on = 1'b1;
    core_cycles(2);
    apb_edge();
    start_write_ns = $realtime;
    apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
    if (error)
      mismatch("START write completed with apb_pslverr");
  endtask

  task automatic test_bias_reset();
    logic [47:0] eight_words [MAX_APB];
    int          eight_count;
    logic [31:0] value_zero;
    logic [31:0] value_eight;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] data;
    bit          error;
    int          reads;
    int          errors_before;
    int          answered [2];
    real         access_ns;
    int          last_start;

    power_up();
    load_case("bias_eight");
    eight_count = apb_count;
    for (int i = 0; i < apb_count; i++)
      eight_words[i] = apb_words[i];
    value_eight = programmed(ADDR_POS_BIAS, 32'h0);
    load_case("bias_zero");
    value_zero = programmed(ADDR_POS_BIAS, 32'h0);
    if (eight_count != apb_count || value_zero == value_eight)
      fatal("cases bias_zero and bias_eight must differ in POS_BIAS[0] alone");
    for (int i = 0; i < apb_count; i++) begin
      if (eight_words[i] != apb_words[i] && apb_words[i][43:32] != ADDR_POS_BIAS)
        fatal("cases bias_zero and bias_eight must differ in POS_BIAS[0] alone");
    end

    for (int i = 0; i < apb_count - 1; i++)
      reg_write(apb_words[i][43:32], apb_words[i][31:0], 1'b0);

    // the sweep runs from the setup phase to past apb_pready of a plain write, which the master
    // samples 5 ns before apb_transfer returns
    apb_edge();
    access_ns = $realtime;
    apb_transfer(1'b1, ADDR_POS_BIAS, value_zero, data, error);
    access_ns = $realtime - access_ns - 5.0;
    last_start = int'(access_ns / period_ns) + 3;
    answered = '{0, 0};

    held = value_zero;
    for (int start = 0; start <= last_start; start++) begin
      errors_before = errors;
      written = held == value_zero ? value_eight : value_zero;

      // rst_n low for three cycles, from start cycles after the setup phase is driven
      apb_edge();
      fork
        apb_transfer(1'b1, ADDR_POS_BIAS, written, data, error);
        begin
          #(real'(start) * period_ns);
          rst_n = 1'b0;
          #(3.0 * period_ns);
          rst_n = 1'b1;
        end
      join
      answered[error]++;
      wait_armed(16, reads);

      // every tile holds the written entry after OKAY, and the old one after apb_pslverr
      if (!error)
        held = written;
      load_case(held == value_zero ? "bias_zero" : "bias_eight");
      start_after_reset();
      wait_beats(me_count);
      core_cycles(16);
      @(negedge clk);
      traffic_on = 1'b0;
      reg_expect(ADDR_STATUS, meta[5]);

      // the tables are made equal again after a mismatch
      if (errors != errors_before) begin
        if (error)
          $display("the mismatches above follow rst_n asserted %0d cycles into a write of 0x%04h to POS_BIAS[0] answered with apb_pslverr",
                   start, written);
        else
          $display("the mismatches above follow rst_n asserted %0d cycles into a write of 0x%04h to POS_BIAS[0] answered OKAY",
                   start, written);
        reg_write(ADDR_POS_BIAS, value_zero, 1'b0);
        held = value_zero;
      end
    end
    $display("%0d writes answered OKAY, %0d with apb_pslverr, rst_n asserted 0 to %0d cycles into the access",
             answered[0], answered[1], last_start);
    if (answered[0] == 0 || answered[1] == 0)
      mismatch("the sweep did not cross the cycle in which the write is performed");
  endtask

  // rst_n asserted between clk edges
  task automatic reset_in_cycle(input real phase, input bit beat_waiting, input bit tables_kept);
    logic sp_before;
    logic me_before;
    int   tries;
    int   reads;

    start_batch(beat_waiting ? 1 : -1, 1'b0, tables_kept);
    if (beat_waiting) begin
      wait_beats(2);
      wait_cycle(int'(me_words[2][159:128]) + 4);
    end

    tries = 0;
    do begin
      @(posedge clk);
      #(phase * period_ns);
      tries++;
    end while (!(beat_waiting ? me_valid && !me_ready : sp_ready) && tries < 2000);
    if (beat_waiting && !(me_valid && !me_ready))
      fatal("no cycle with a beat waiting on me_");
    if (!beat_waiting && !sp_ready)
      fatal("no cycle with sp_ready high");

    sp_before = sp_ready;
    me_before = me_valid;
    accept_forbidden = 1'b1;
    me_forbidden = 1'b1;
    rst_n = 1'b0;
    #(0.01 * period_ns);
    if (sp_ready !== sp_before || me_valid !== me_before)
      mismatch($sformatf("sp_ready %b, me_valid %b right after rst_n fell %0.2f of a period after a clk edge, %b and %b before",
                         sp_ready, me_valid, phase, sp_before, me_before));
    #((0.94 - phase) * period_ns);
    if (sp_ready !== sp_before || me_valid !== me_before)
      mismatch($sformatf("sp_ready %b, me_valid %b before the first clk edge after rst_n fell, %b and %b before",
                         sp_ready, me_valid, sp_before, me_before));
    @(posedge clk);
    #(0.5 * period_ns);
    if (sp_ready !== 1'b0 || me_valid !== 1'b0)
      mismatch($sformatf("sp_ready %b, me_valid %b after the first clk edge with rst_n low", sp_ready, me_valid));
    $display("rst_n asserted %0.2f of a period after a clk edge with sp_ready %b, me_valid %b", phase, sp_before, me_before);

    core_cycles(10);
    rst_n = 1'b1;
    wait_armed(16, reads);
    engine_clear();
  endtask

  task automatic test_reset_ports();
    string batch_case;
    real   phases [3];

    batch_case = "numerics";
    void'($value$plusargs("case=%s", batch_case));
    power_up();
    load_case(batch_case);
    phases = '{0.05, 0.25, 0.45};
    for (int i = 0; i < 3; i++) begin
      reset_in_cycle(phases[i], 1'b0, i > 0);
      reset_in_cycle(phases[i], 1'b1, 1'b1);
    end
    start_batch(-1, 1'b0, 1'b1);
    finish_batch();
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    case (test_name)
      "workload", "stalls", "edges", "edges64", "numerics", "limits": begin
        string name;
        name = test_name;
        void'($value$plusargs("case=%s", name));
        test_vectors(name);
      end
      "regs":
        test_regs();
      "abort":
        test_abort();
      "core_reset":
        test_core_reset();
      "apb_reset":
        test_apb_reset();
      "restart":
        test_restart();
      "refused":
        test_refused();
      "status_end":
        test_status_end();
      "bias_reset":
        test_bias_reset();
      "reset_ports":
        test_reset_ports();
      "start_and_reset": begin
        test_restart();
        test_refused();
        test_status_end();
        test_bias_reset();
        test_reset_ports();
      end
      default:
        fatal($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(10);
    if (errors != 0) begin
      $display("%0d mismatches in test %s", errors, test_name);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
