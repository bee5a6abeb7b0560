module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_taken,
  input  logic         abort,
  output logic         me_valid,
  output logic [127:0] me_data,
  input  logic         me_ready,
  output logic         busy
);

  // reset, registered next to the unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // the slots and the output register hold the finisher's credits
  localparam int SLOTS = attn_pkg::OUT_DEPTH - 1;
  localparam int PTR_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][127:0] slot;
  logic [PTR_BITS-1:0]     write_ptr;
  logic [PTR_BITS-1:0]     read_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_valid;
  logic [1:0]              row_taken;
  logic [1:0]              tail_beat;
  logic                    dropping;

  logic                    stopping;
  logic                    sent;
  logic                    part_sent;
  logic                    head_drop;
  logic                    slot_drop;
  logic                    load;
  logic                    pop;
  logic                    next_open;
  logic [127:0]            oldest;

  // head decisions
  // row_taken counts only beats taken on me_, never dropped ones, so it is non-zero exactly
  // while a row is part sent. Once stopped, only the rest of such a row is shown. Every other
  // beat leaves without being shown, one per cycle, and still returns its credit.
  assign stopping = dropping || abort;
  assign sent = head_valid && me_ready;
  assign part_sent = row_taken != 2'd0;
  assign head_drop = head_valid && !me_ready && stopping && !part_sent;
  assign slot_drop = !head_valid && count != '0 && stopping && !part_sent;
  assign next_open = sent ? row_taken != 2'd3 : part_sent;
  assign load = count != '0 && (!head_valid || sent) && (!stopping || next_open);
  assign pop = load || slot_drop;

  // slots
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr == PTR_BITS'(SLOTS - 1) ? '0 : write_ptr + PTR_BITS'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(SLOTS - 1) ? '0 : read_ptr + PTR_BITS'(1);
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
    end
  end

  // oldest slot, as an and-or of decoded selects, which maps smaller than a mux tree
  always_comb begin
    oldest = '0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest = oldest | (slot[i] & {128{read_ptr == PTR_BITS'(i)}});
    end
  end

  // output register
  // The data register follows the oldest slot whenever it is free or being taken, so me_ready
  // reaches its 128 enables through one gate. me_valid says whether the value is a beat.
  always_ff @(posedge clk) begin
    if (!head_valid || me_ready) begin
      me_data <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head_valid <= 1'b0;
      row_taken <= '0;
      tail_beat <= '0;
      dropping <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      head_valid <= load || (head_valid && !sent && !head_drop);
      row_taken <= row_taken + 2'(sent);
      tail_beat <= tail_beat + 2'(in_valid);
      dropping <= abort || (dropping && (head_valid || count != '0 || in_valid || tail_beat != 2'd0));
      out_taken <= sent || head_drop || slot_drop;
    end
  end

  // low from the first edge after the reset until the unit leaves it
  assign me_valid = head_valid && unit_rst_n;
  assign busy = head_valid || count != '0 || dropping;

endmodule
