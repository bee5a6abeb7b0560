module stream_in #(
  parameter int GATE_DEPTH = attn_pkg::GATE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             sp_valid,
  input  logic [255:0]     sp_data,
  output logic             sp_ready,

  input  logic             batch_begin,
  input  logic             batch_abort,
  input  logic             stream_go,
  output logic             stream_started,
  output logic             stream_done,

  input  logic             unit_valid,
  input  logic             unit_end,
  input  logic [15:0]      unit_keys,
  input  logic [4:0]       unit_queries,
  input  logic [4:0]       unit_gates,
  output logic             unit_take,

  output logic [1:0]       key_write,
  output logic [1:0]       value_write,
  output logic [255:0]     row_data,
  output logic [31:0]      key_time,
  input  logic             key_release,
  input  logic             value_release,

  input  logic [1:0]       query_start,
  input  logic [1:0]       query_release,
  input  logic [1:0][3:0]  query_beat,
  output logic [1:0]       query_ready,
  output logic [1:0][31:0] query_word,
  output logic [1:0][31:0] query_time,

  output logic             gate_valid,
  output logic [511:0]     gate_data,
  input  logic             gate_ready
);

  // reset, registered next to the unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int GATE_AW = $clog2(GATE_DEPTH);

  typedef enum logic [2:0] {
    KEY_TIME    = 3'd0,
    QUERY_TIME  = 3'd1,
    ITEM_LOW    = 3'd2,
    ITEM_HIGH   = 3'd3,
    KEY_LOW     = 3'd4,
    KEY_HIGH    = 3'd5,
    VALUE_LOW   = 3'd6,
    VALUE_HIGH  = 3'd7
  } step_t;

  typedef enum logic [2:0] {
    TO_NONE  = 3'd0,
    TO_KEY   = 3'd1,
    TO_VALUE = 3'd2,
    TO_WEST  = 3'd3,
    TO_EAST  = 3'd4,
    TO_GATE  = 3'd5
  } target_t;

  // a step is taken for key index k when its bit is set
  // Query rows are items 0 to queries - 1 and gate rows items 16 to 15 + gates.
  function automatic logic [7:0] steps_at(input logic [15:0] k, input logic [15:0] keys,
                                          input logic [4:0] queries, input logic [4:0] gates);
    logic in_keys;
    logic in_queries;
    logic in_gates;
    logic in_items;
    logic block;
    in_keys = k < keys;
    in_queries = k[15:6] == '0 && k[5:0] < {1'b0, queries};
    in_gates = k[15:4] == 12'd1 && {1'b0, k[3:0]} < gates;
    in_items = in_queries || in_gates;
    block = k[2:0] == 3'd0;
    return {in_keys, in_keys, in_keys, in_keys, in_items, in_items, in_queries && block,
            in_keys && block};
  endfunction

  function automatic step_t lowest(input logic [7:0] steps);
    step_t result;
    result = VALUE_HIGH;
    for (int s = 7; s >= 0; s--) begin
      if (steps[s]) begin
        result = step_t'(s);
      end
    end
    return result;
  endfunction

  // buffer of a row beat
  function automatic target_t target_of(input step_t step, input logic [15:0] k,
                                        input logic [4:0] queries);
    target_t result;
    result = TO_NONE;
    if (step == KEY_LOW || step == KEY_HIGH) begin
      result = TO_KEY;
    end else if (step == VALUE_LOW || step == VALUE_HIGH) begin
      result = TO_VALUE;
    end else if (step == ITEM_LOW || step == ITEM_HIGH) begin
      if (k[15:6] == '0 && k[5:0] < {1'b0, queries}) begin
        result = target_t'(k[0] ? TO_EAST : TO_WEST);
      end else begin
        result = TO_GATE;
      end
    end
    return result;
  endfunction

  function automatic logic row_start(input step_t step);
    return step == ITEM_LOW || step == KEY_LOW || step == VALUE_LOW;
  endfunction

  // decoder state
  logic        have;
  logic        done;
  logic        halted;
  logic        started;
  logic [15:0] keys;
  logic [4:0]  queries;
  logic [4:0]  gates;
  logic [3:0]  gap_last;
  logic [15:0] span;
  logic [15:0] k;
  step_t       step;

  logic        ready;
  logic        accept;

  logic [7:0]  steps_here;
  logic [7:0]  steps_later;
  logic [7:0]  steps_next_k;
  logic [15:0] k_next;
  logic        skip;
  logic        more_here;
  logic        more_keys;
  step_t       step_here;
  step_t       step_next_k;
  step_t       step_unit;
  logic [4:0]  unit_gap;
  logic [5:0]  unit_item_end;
  logic [15:0] unit_span;
  logic [15:0] unit_start;
  logic        load_unit;
  logic        next_exists;
  logic        next_known;
  step_t       next_step;
  logic [15:0] next_k;
  logic [4:0]  next_queries;
  target_t     target_now;
  target_t     start_now;
  target_t     start_next;
  logic        free_now;
  logic        free_next;

  // buffer accounting
  logic [1:0]         key_taken;
  logic [2:0]         value_taken;
  logic [1:0][1:0]    query_taken;
  logic [GATE_AW:0]   gate_taken;
  logic [5:0]         has_room;

  // input register
  logic         in_valid;
  step_t        in_step;
  target_t      in_target;
  logic [2:0]   in_slot;
  logic [255:0] in_data;
  logic         in_clk;
  logic         in_write;

  // time beats
  logic [7:0][31:0] key_stamps;
  logic [7:0][31:0] query_stamps;
  logic             key_stamps_clk;
  logic             query_stamps_clk;

  // query rows
  logic [1:0][1:0][1:0][255:0] query_row;
  logic [1:0][1:0][31:0]       query_stamp;
  logic [1:0][1:0]             query_complete;
  logic [1:0]                  query_write_ptr;
  logic [1:0]                  query_next_ptr;
  logic [1:0]                  query_read_ptr;

  // gate rows
  logic [GATE_DEPTH-1:0][1:0][255:0] gate_row;
  logic [GATE_DEPTH-1:0]             gate_complete;
  logic [GATE_AW-1:0]                gate_write_ptr;
  logic [GATE_AW-1:0]                gate_read_ptr;
  logic                              gate_pop;

  // next beats
  // Items from the last key or query row up to item 15 are empty, so k jumps over them to 16.
  assign skip = k[15:4] == '0 && k[3:0] == gap_last;
  assign k_next = skip ? 16'd16 : k + 16'd1;
  assign steps_here = steps_at(k, keys, queries, gates);
  assign steps_later = steps_here & (8'hFE << step);
  assign steps_next_k = steps_at(k_next, keys, queries, gates);
  assign more_here = steps_later != '0;
  assign more_keys = k_next < span;
  assign step_here = lowest(steps_later);
  assign step_next_k = lowest(steps_next_k);
  assign step_unit = step_t'(unit_keys != '0 ? KEY_TIME : unit_queries != '0 ? QUERY_TIME : ITEM_LOW);
  assign unit_gap = unit_keys[15:4] != '0 ? 5'd16
                  : unit_keys[4:0] > unit_queries ? unit_keys[4:0] : unit_queries;
  assign unit_item_end = unit_gates != '0 ? 6'd16 + {1'b0, unit_gates} : {1'b0, unit_queries};
  assign unit_span = unit_keys > {10'd0, unit_item_end} ? unit_keys : {10'd0, unit_item_end};
  assign unit_start = unit_gap == '0 ? 16'd16 : '0;

  assign next_exists = more_here || more_keys || unit_valid;
  assign next_known = more_here || more_keys || unit_valid || unit_end;
  assign next_step = step_t'(more_here ? step_here : more_keys ? step_next_k : step_unit);
  assign next_k = more_here ? k : more_keys ? k_next : unit_start;
  assign next_queries = more_here || more_keys ? queries : unit_queries;

  assign target_now = target_of(step, k, queries);
  assign start_now = target_t'(row_start(step) ? target_now : TO_NONE);
  assign start_next = target_t'(next_exists && row_start(next_step)
                                ? target_of(next_step, next_k, next_queries) : TO_NONE);

  assign has_room[TO_NONE] = 1'b1;
  assign has_room[TO_KEY] = key_taken != 2'd3;
  assign has_room[TO_VALUE] = value_taken != 3'd6;
  assign has_room[TO_WEST] = query_taken[0] != 2'd2;
  assign has_room[TO_EAST] = query_taken[1] != 2'd2;
  assign has_room[TO_GATE] = gate_taken != (GATE_AW+1)'(GATE_DEPTH);
  assign free_now = has_room[start_now];
  assign free_next = has_room[start_next];

  // ready for the beat after the next edge
  // When the last beat may be taken at the next edge, ready drops for one cycle, so that no
  // beat beyond the batch is ever taken.
  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      ready <= 1'b0;
    end else begin
      ready <= stream_go && have
            && (start_now != TO_NONE ? free_now : next_known && free_next)
            && (next_exists || !ready);
    end
  end

  // low from the first edge after the reset until the unit leaves it
  assign sp_ready = ready && unit_rst_n;
  assign accept = sp_valid && ready;

  // decoder
  assign load_unit = (!have && !done && stream_go && unit_valid)
                  || (accept && !more_here && !more_keys && unit_valid);
  assign unit_take = load_unit;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      have <= 1'b0;
      done <= 1'b0;
      halted <= 1'b0;
      started <= 1'b0;
      keys <= '0;
      queries <= '0;
      gates <= '0;
      gap_last <= '0;
      span <= '0;
      k <= '0;
      step <= KEY_TIME;
    end else if (batch_abort) begin
      // the decoder stops until the next start
      have <= 1'b0;
      done <= 1'b0;
      halted <= 1'b1;
    end else if (!halted) begin
      if (accept) begin
        started <= 1'b1;
      end
      if (load_unit) begin
        have <= 1'b1;
        keys <= unit_keys;
        queries <= unit_queries;
        gates <= unit_gates;
        gap_last <= 4'(unit_gap - 5'd1);
        span <= unit_span;
        k <= unit_start;
        step <= step_unit;
      end else if (accept) begin
        if (more_here) begin
          step <= step_here;
        end else if (more_keys) begin
          k <= k_next;
          step <= step_next_k;
        end else begin
          have <= 1'b0;
          done <= unit_end;
        end
      end else if (!have && unit_end) begin
        done <= 1'b1;
      end
    end
  end

  assign stream_started = started;
  assign stream_done = done;

  // slot accounting
  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      key_taken <= '0;
      value_taken <= '0;
      query_taken <= '0;
      gate_taken <= '0;
    end else begin
      key_taken <= key_taken + 2'(accept && start_now == TO_KEY) - 2'(key_release);
      value_taken <= value_taken + 3'(accept && start_now == TO_VALUE) - 3'(value_release);
      query_taken[0] <= query_taken[0] + 2'(accept && start_now == TO_WEST) - 2'(query_release[0]);
      query_taken[1] <= query_taken[1] + 2'(accept && start_now == TO_EAST) - 2'(query_release[1]);
      gate_taken <= gate_taken + (GATE_AW+1)'(accept && start_now == TO_GATE)
                  - (GATE_AW+1)'(gate_pop);
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  clock_gate u_in_gate (
    .clk     (clk),
    .en      (accept || !unit_rst_n),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_step <= step;
    in_target <= target_now;
    in_slot <= k[2:0];
    in_data <= sp_data;
  end

  // The beat taken in the cycle of an abort is never written.
  assign in_write = in_valid && !batch_abort;

  // time beats
  clock_gate u_key_stamps_gate (
    .clk     (clk),
    .en      ((in_write && in_step == KEY_TIME) || !unit_rst_n),
    .test_en (test_en),
    .gclk    (key_stamps_clk)
  );

  always_ff @(posedge key_stamps_clk) begin
    key_stamps <= in_data;
  end

  clock_gate u_query_stamps_gate (
    .clk     (clk),
    .en      ((in_write && in_step == QUERY_TIME) || !unit_rst_n),
    .test_en (test_en),
    .gclk    (query_stamps_clk)
  );

  always_ff @(posedge query_stamps_clk) begin
    query_stamps <= in_data;
  end

  // key and value rows
  assign key_write[0] = in_write && in_step == KEY_LOW;
  assign key_write[1] = in_write && in_step == KEY_HIGH;
  assign value_write[0] = in_write && in_step == VALUE_LOW;
  assign value_write[1] = in_write && in_step == VALUE_HIGH;
  assign row_data = in_data;
  assign key_time = key_stamps[in_slot];

  // query rows, two per chain
  for (genvar c = 0; c < 2; c++) begin : g_chain
    logic [1:0]        half_write;
    logic [1:0][255:0] query_entry;
    logic [255:0]      query_half;

    assign half_write[0] = in_write && in_step == ITEM_LOW && in_target == (c == 0 ? TO_WEST : TO_EAST);
    assign half_write[1] = in_write && in_step == ITEM_HIGH && in_target == (c == 0 ? TO_WEST : TO_EAST);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic         half_clk;
        logic [255:0] half_data;

        clock_gate u_gate (
          .clk     (clk),
          .en      ((half_write[h] && query_write_ptr[c] == 1'(e)) || !unit_rst_n),
          .test_en (test_en),
          .gclk    (half_clk)
        );

        always_ff @(posedge half_clk) begin
          half_data <= in_data;
        end

        assign query_row[c][e][h] = half_data;
      end

      logic        stamp_clk;
      logic [31:0] stamp;

      clock_gate u_stamp_gate (
        .clk     (clk),
        .en      ((half_write[0] && query_write_ptr[c] == 1'(e)) || !unit_rst_n),
        .test_en (test_en),
        .gclk    (stamp_clk)
      );

      always_ff @(posedge stamp_clk) begin
        stamp <= query_stamps[in_slot];
      end

      assign query_stamp[c][e] = stamp;
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n || batch_begin) begin
        query_write_ptr[c] <= 1'b0;
        query_next_ptr[c] <= 1'b0;
        query_read_ptr[c] <= 1'b0;
        query_complete[c] <= '0;
      end else begin
        if (half_write[1]) begin
          query_write_ptr[c] <= !query_write_ptr[c];
        end
        if (query_start[c]) begin
          query_next_ptr[c] <= !query_next_ptr[c];
          query_read_ptr[c] <= query_next_ptr[c];
        end
        for (int e = 0; e < 2; e++) begin
          if (batch_abort || (query_start[c] && query_next_ptr[c] == 1'(e))) begin
            query_complete[c][e] <= 1'b0;
          end else if (half_write[1] && query_write_ptr[c] == 1'(e)) begin
            query_complete[c][e] <= 1'b1;
          end
        end
      end
    end

    assign query_ready[c] = query_complete[c][query_next_ptr[c]];
    assign query_entry = query_row[c][query_read_ptr[c]];
    assign query_half = query_entry[query_beat[c][3]];
    assign query_word[c] = query_half[32*query_beat[c][2:0] +: 32];
    assign query_time[c] = query_stamp[c][query_read_ptr[c]];
  end

  // gate rows
  for (genvar e = 0; e < GATE_DEPTH; e++) begin : g_gate
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic         half_write;
      logic [255:0] half_data;

      assign half_write = in_write && in_target == TO_GATE && gate_write_ptr == GATE_AW'(e)
                       && in_step == (h == 0 ? ITEM_LOW : ITEM_HIGH);

      clock_gate u_gate (
        .clk     (clk),
        .en      (half_write || !unit_rst_n),
        .test_en (test_en),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= in_data;
      end

      assign gate_row[e][h] = half_data;
    end
  end

  assign gate_pop = gate_valid && gate_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      gate_write_ptr <= '0;
      gate_read_ptr <= '0;
      gate_complete <= '0;
    end else begin
      if (in_write && in_target == TO_GATE && in_step == ITEM_HIGH) begin
        gate_write_ptr <= gate_write_ptr == GATE_AW'(GATE_DEPTH - 1) ? '0 : gate_write_ptr + GATE_AW'(1);
      end
      if (gate_pop) begin
        gate_read_ptr <= gate_read_ptr == GATE_AW'(GATE_DEPTH - 1) ? '0 : gate_read_ptr + GATE_AW'(1);
      end
      for (int e = 0; e < GATE_DEPTH; e++) begin
        if (batch_abort || (gate_pop && gate_read_ptr == GATE_AW'(e))) begin
          gate_complete[e] <= 1'b0;
        end else if (in_write && in_target == TO_GATE && in_step == ITEM_HIGH
                     && gate_write_ptr == GATE_AW'(e)) begin
          gate_complete[e] <= 1'b1;
        end
      end
    end
  end

  assign gate_valid = gate_complete[gate_read_ptr];
  assign gate_data = gate_row[gate_read_ptr];

endmodule
