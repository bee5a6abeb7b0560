module scheduler (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             abort,
  input  logic [6:0]       seq_count,
  input  logic [15:0]      total_len,
  output logic [5:0]       offset_index,
  input  logic [15:0]      offset_value,
  output logic             busy,
  output logic             cfg_err,
  output logic             aborted,
  output logic             key_period,

  output logic             batch_begin,
  output logic             batch_abort,
  output logic             stream_go,
  input  logic             stream_started,
  input  logic             stream_done,

  output logic             unit_valid,
  output logic             unit_end,
  output logic [15:0]      unit_keys,
  output logic [4:0]       unit_queries,
  output logic [4:0]       unit_gates,
  input  logic             unit_take,

  input  logic             row_ready,
  input  logic             kv_idle,
  output logic             launch,
  output logic             launch_closing,
  output logic             launch_gfirst,
  output logic             launch_glast,
  output logic [15:0]      launch_pos,

  input  logic [1:0]       query_ready,
  output logic [1:0]       query_start,
  output logic [1:0]       query_release,
  output logic [1:0]       load_valid,
  output logic [1:0][3:0]  load_beat,
  output logic [1:0][2:0]  load_hop,
  output logic [1:0]       load_present,
  output logic [1:0][15:0] load_pos,

  output logic             group_valid,
  output logic [4:0]       group_rows,
  input  logic             group_done,
  input  logic             rows_busy
);

  // reset, registered next to the unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int LIST = 8;
  localparam logic [5:0] HANDOVER = 6'd40;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    CHECK = 2'd1,
    RUN   = 2'd2,
    STOP  = 2'd3
  } state_t;

  typedef enum logic [2:0] {
    GEN_BASE   = 3'd0,
    GEN_SEQ    = 3'd1,
    GEN_LENGTH = 3'd2,
    GEN_GROUP  = 3'd3,
    GEN_DONE   = 3'd4
  } gen_t;

  typedef enum logic [1:0] {
    UNIT_FIRST = 2'd0,
    UNIT_GROUP = 2'd1,
    UNIT_LAST  = 2'd2,
    UNIT_NONE  = 2'd3
  } unit_t;

  state_t      state;
  logic [6:0]  count;
  logic [15:0] length;

  // configuration check
  logic [5:0]  read_index;
  logic [15:0] offset_read;
  logic [15:0] check_prev;
  logic        check_valid;
  logic        check_bad;
  logic        check_last;

  // group list
  gen_t             gen_state;
  logic [6:0]       gen_seq;
  logic [15:0]      gen_base;
  logic [15:0]      gen_remaining;
  logic [11:0]      gen_group;
  logic [15:0]      gen_end;
  logic [4:0]       gen_queries;
  logic             primed;
  logic [LIST-1:0][4:0]  list_queries;
  logic [LIST-1:0][11:0] list_group;
  logic [LIST-1:0]       list_end;
  logic [3:0]       write_ptr;
  logic [3:0]       fill;
  logic             list_full;

  // decode units
  logic        unit_valid_next;
  logic        unit_end_next;
  logic [15:0] unit_keys_next;
  logic [4:0]  unit_queries_next;
  logic [4:0]  unit_gates_next;
  unit_t       unit_phase;
  logic [3:0]  unit_ptr;
  logic [3:0]  unit_ptr_next;
  logic [4:0]  prev_queries;

  // key periods
  logic [3:0]  launch_ptr;
  logic [3:0]  launch_ptr_next;
  logic [4:0]  launch_queries;
  logic [3:0]  first_ptr;
  logic [15:0] key_index;
  logic [15:0] group_last;
  logic        closing_pending;
  logic        first_group;
  logic [2:0]  spacing;
  logic        last_flag;
  logic        group_here;
  logic        next_is_group;
  logic        last_key;
  logic        needs_closing;
  logic        is_gfirst;
  logic        is_glast;
  logic        loads_ok;
  logic        go_key;

  // hand-over
  logic [5:0]  hand_count;
  logic [4:0]  hand_rows;

  // query loads
  logic [1:0][3:0] next_ptr;
  logic [1:0][2:0] next_hop;
  logic [1:0][3:0] done_ptr;
  logic [1:0]      load_last;
  logic [1:0]      load_end;
  logic [1:0]      go_load;

  logic        running;
  logic        finished;
  logic        stopped;

  function automatic logic [3:0] distance(input logic [3:0] to, input logic [3:0] from);
    return to - from;
  endfunction

  assign running = state == RUN && !abort && !batch_begin;

  // list occupancy
  assign fill = distance(write_ptr, launch_ptr);
  assign list_full = fill == 4'(LIST);

  function automatic logic listed(input logic [3:0] ptr, input logic [3:0] oldest,
                                  input logic [3:0] filled);
    return distance(ptr, oldest) < filled;
  endfunction

  // offset read port, registered
  assign offset_index = read_index;

  always_ff @(posedge clk) begin
    offset_read <= offset_value;
  end

  // configuration check
  assign check_bad = offset_read < check_prev || offset_read > length;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      read_index <= '0;
      check_prev <= '0;
      check_valid <= 1'b0;
      check_last <= 1'b0;
      cfg_err <= 1'b0;
      aborted <= 1'b0;
      batch_abort <= 1'b0;
      batch_begin <= 1'b0;
    end else begin
      cfg_err <= 1'b0;
      aborted <= 1'b0;
      batch_abort <= 1'b0;
      batch_begin <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            count <= seq_count;
            length <= total_len;
            read_index <= '0;
            check_prev <= '0;
            check_valid <= 1'b0;
            if (seq_count == '0 || seq_count > 7'd64) begin
              cfg_err <= 1'b1;
            end else begin
              state <= CHECK;
            end
          end
        end
        CHECK: begin
          if (abort) begin
            state <= STOP;
            batch_abort <= 1'b1;
          end else if (check_valid && check_bad) begin
            state <= IDLE;
            cfg_err <= 1'b1;
          end else if (check_valid && check_last) begin
            state <= RUN;
            batch_begin <= 1'b1;
            read_index <= '0;
          end else begin
            read_index <= read_index + 6'd1;
            check_prev <= check_valid ? offset_read : '0;
          end
          check_valid <= 1'b1;
          check_last <= {1'b0, read_index} == count - 7'd1;
        end
        RUN: begin
          if (abort) begin
            state <= STOP;
            batch_abort <= 1'b1;
          end else if (finished) begin
            state <= IDLE;
          end
          if (batch_begin || gen_state == GEN_LENGTH) begin
            read_index <= read_index + 6'd1;
          end
        end
        default: begin
          if (stopped) begin
            state <= IDLE;
            aborted <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // group list
  assign gen_queries = gen_remaining > 16'd16 ? 5'd16 : gen_remaining[4:0];

  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      gen_state <= GEN_BASE;
      gen_seq <= '0;
      gen_end <= '0;
      gen_base <= '0;
      gen_remaining <= '0;
      gen_group <= '0;
      write_ptr <= '0;
      primed <= 1'b0;
    end else if (state == RUN) begin
      primed <= primed || list_full || gen_state == GEN_DONE;
      case (gen_state)
        GEN_BASE: begin
          gen_base <= offset_read;
          gen_state <= GEN_SEQ;
        end
        GEN_SEQ: begin
          gen_end <= gen_seq == count - 7'd1 ? length : offset_read;
          gen_state <= GEN_LENGTH;
        end
        GEN_LENGTH: begin
          gen_remaining <= gen_end - gen_base;
          gen_base <= gen_end;
          gen_seq <= gen_seq + 7'd1;
          gen_group <= '0;
          gen_state <= GEN_GROUP;
        end
        GEN_GROUP: begin
          if (gen_remaining == '0) begin
            if (gen_seq != count) begin
              gen_state <= GEN_SEQ;
            end else if (!list_full) begin
              write_ptr <= write_ptr + 4'd1;
              gen_state <= GEN_DONE;
            end
          end else if (!list_full) begin
            gen_remaining <= gen_remaining - {11'd0, gen_queries};
            gen_group <= gen_group + 12'd1;
            write_ptr <= write_ptr + 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && gen_state == GEN_GROUP && !list_full) begin
      list_queries[write_ptr[2:0]] <= gen_queries;
      list_group[write_ptr[2:0]] <= gen_group;
      list_end[write_ptr[2:0]] <= gen_remaining == '0;
    end
  end

  // decode units
  assign unit_ptr_next = unit_ptr + 4'd1;

  always_comb begin
    unit_valid_next = 1'b0;
    unit_end_next = 1'b0;
    unit_keys_next = '0;
    unit_queries_next = '0;
    unit_gates_next = '0;
    case (unit_phase)
      UNIT_FIRST: begin
        unit_queries_next = list_queries[unit_ptr[2:0]];
        if (listed(unit_ptr, launch_ptr, fill)) begin
          unit_valid_next = !list_end[unit_ptr[2:0]];
          unit_end_next = list_end[unit_ptr[2:0]];
        end
      end
      UNIT_GROUP: begin
        unit_valid_next = listed(unit_ptr_next, launch_ptr, fill);
        unit_keys_next = {list_group[unit_ptr[2:0]], 4'd0} + {11'd0, list_queries[unit_ptr[2:0]]};
        unit_queries_next = list_end[unit_ptr_next[2:0]] ? '0 : list_queries[unit_ptr_next[2:0]];
        unit_gates_next = prev_queries;
      end
      UNIT_LAST: begin
        unit_valid_next = 1'b1;
        unit_gates_next = prev_queries;
      end
      default: begin
        unit_end_next = 1'b1;
      end
    endcase
  end

  // The presentation is registered to keep the decoder's ready path short. It is withheld
  // for the cycle after a take, which the decoder never needs because every unit has two
  // beats or more.
  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      unit_valid <= 1'b0;
      unit_end <= 1'b0;
    end else begin
      unit_valid <= unit_valid_next && !unit_take;
      unit_end <= unit_end_next && !unit_take;
    end
  end

  always_ff @(posedge clk) begin
    unit_keys <= unit_keys_next;
    unit_queries <= unit_queries_next;
    unit_gates <= unit_gates_next;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      unit_phase <= UNIT_FIRST;
      unit_ptr <= '0;
      prev_queries <= '0;
    end else if (unit_take) begin
      case (unit_phase)
        UNIT_FIRST: begin
          unit_phase <= UNIT_GROUP;
        end
        UNIT_GROUP: begin
          prev_queries <= list_queries[unit_ptr[2:0]];
          if (list_end[unit_ptr_next[2:0]]) begin
            unit_phase <= UNIT_LAST;
          end else begin
            unit_ptr <= unit_ptr_next;
          end
        end
        default: begin
          unit_phase <= UNIT_NONE;
        end
      endcase
    end
  end

  assign stream_go = running && primed;

  // key periods
  assign launch_ptr_next = launch_ptr + 4'd1;
  assign launch_queries = list_queries[launch_ptr[2:0]];
  assign group_last = {list_group[launch_ptr[2:0]], launch_queries[3:0] - 4'd1};
  assign group_here = listed(launch_ptr, launch_ptr, fill) && !list_end[launch_ptr[2:0]];
  assign next_is_group = listed(launch_ptr_next, launch_ptr, fill) && !list_end[launch_ptr_next[2:0]];
  assign last_key = key_index == group_last;

  // A one-key group between two others closes with a masked key period. Its key alone would
  // wait for the previous group's gate rows, which queue behind queries that only this key
  // can release to the tiles.
  assign needs_closing = group_last == '0 && !first_group && next_is_group;
  assign is_gfirst = !closing_pending && key_index == '0;
  assign is_glast = closing_pending || (last_key && !needs_closing);
  assign loads_ok = done_ptr[0] != launch_ptr && done_ptr[1] != launch_ptr;
  assign go_key = running && group_here && spacing == '0
               && (closing_pending || row_ready)
               && (!is_gfirst || loads_ok)
               && (!is_glast || !last_flag);

  always_ff @(posedge clk) begin
    if (!unit_rst_n || batch_begin) begin
      launch <= 1'b0;
      launch_closing <= 1'b0;
      launch_gfirst <= 1'b0;
      launch_glast <= 1'b0;
      launch_ptr <= '0;
      first_ptr <= '0;
      key_index <= '0;
      closing_pending <= 1'b0;
      first_group <= 1'b1;
      spacing <= '0;
      last_flag <= 1'b0;
      hand_count <= '0;
      hand_rows <= '0;
      group_valid <= 1'b0;
      group_rows <= '0;
    end else begin
      launch <= go_key;
      group_valid <= hand_count == 6'd1 && running;
      group_rows <= hand_rows;
      if (spacing != '0) begin
        spacing <= spacing - 3'd1;
      end
      if (hand_count != '0) begin
        hand_count <= hand_count - 6'd1;
      end
      if (group_done) begin
        last_flag <= 1'b0;
      end
      if (batch_abort) begin
        hand_count <= '0;
        last_flag <= 1'b0;
      end
      if (go_key) begin
        launch_closing <= closing_pending;
        launch_gfirst <= is_gfirst;
        launch_glast <= is_glast;
        launch_pos <= closing_pending ? 16'hFFFF : key_index;
        spacing <= 3'd7;
        if (is_gfirst) begin
          first_ptr <= first_ptr + 4'd1;
        end
        if (is_glast) begin
          last_flag <= 1'b1;
          hand_count <= HANDOVER;
          hand_rows <= launch_queries;
          launch_ptr <= launch_ptr_next;
          key_index <= '0;
          closing_pending <= 1'b0;
          first_group <= 1'b0;
        end else if (last_key) begin
          closing_pending <= 1'b1;
        end else begin
          key_index <= key_index + 16'd1;
        end
      end
    end
  end

  assign key_period = launch;

  // query loads, west chain 0 and east chain 1
  for (genvar c = 0; c < 2; c++) begin : g_load
    logic [3:0] slot;
    logic       present;
    logic       chain_free;
    logic       group_ok;

    assign slot = {next_hop[c], 1'(c)};
    assign present = {1'b0, slot} < list_queries[next_ptr[c][2:0]];
    assign chain_free = !load_valid[c] || load_beat[c] == 4'd15;
    assign group_ok = listed(next_ptr[c], launch_ptr, fill) && !list_end[next_ptr[c][2:0]]
                   && next_ptr[c] == first_ptr && stream_started;
    assign go_load[c] = running && chain_free && group_ok && (!present || query_ready[c]);
    assign query_start[c] = go_load[c] && present;
    assign query_release[c] = load_valid[c] && load_present[c] && load_beat[c] == 4'd11;

    always_ff @(posedge clk) begin
      if (!unit_rst_n || batch_begin) begin
        load_valid[c] <= 1'b0;
        load_beat[c] <= '0;
        load_last[c] <= 1'b0;
        load_end[c] <= 1'b0;
        next_ptr[c] <= '0;
        next_hop[c] <= '0;
        done_ptr[c] <= '0;
      end else begin
        load_end[c] <= load_valid[c] && load_beat[c] == 4'd15 && load_last[c];
        if (load_end[c]) begin
          done_ptr[c] <= done_ptr[c] + 4'd1;
        end
        if (go_load[c]) begin
          load_valid[c] <= 1'b1;
          load_beat[c] <= '0;
          load_last[c] <= next_hop[c] == 3'd7;
          next_hop[c] <= next_hop[c] + 3'd1;
          if (next_hop[c] == 3'd7) begin
            next_ptr[c] <= next_ptr[c] + 4'd1;
          end
        end else if (load_valid[c]) begin
          load_valid[c] <= load_beat[c] != 4'd15;
          load_beat[c] <= load_beat[c] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (go_load[c]) begin
        load_hop[c] <= next_hop[c];
        load_present[c] <= present;
        load_pos[c] <= present ? {list_group[next_ptr[c][2:0]], slot} : '0;
      end
    end
  end

  // end of batch
  // In the first cycle of a batch the stream and list state are still the last batch's until
  // batch_begin clears them, so that batch could be taken for this one's end.
  assign finished = !batch_begin && stream_done && listed(launch_ptr, launch_ptr, fill) && list_end[launch_ptr[2:0]]
                 && load_valid == '0 && kv_idle && !launch && hand_count == '0 && !group_valid
                 && !rows_busy;
  assign stopped = load_valid == '0 && kv_idle && !launch && !rows_busy;

endmodule
