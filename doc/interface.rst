Interfaces
==========

Top ports
---------

Port delays count from the mean clock arrival at the registers. External
drivers are ``BUFx2_ASAP7_75t_L`` and loads are 5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``clk``
     - in
     - 1
     -
     - 1.0 ns in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - asserted asynchronously
     -
   * - ``apb_clk``
     - in
     - 1
     -
     - 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asserted asynchronously
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - 4 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 4 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 4 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 4 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - 4 ns
   * - ``sp_valid``, ``sp_data``
     - in
     - 1, 256
     - ``clk``
     - 400 ps
   * - ``sp_ready``
     - out
     - 1
     - ``clk``
     - 400 ps
   * - ``me_valid``, ``me_data``
     - out
     - 1, 128
     - ``clk``
     - 450 ps
   * - ``me_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in func, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk`` or ``apb_clk`` by chain
     - 40% of the period

Tile ports
----------

``attn_tile`` has ``clk``, ``rst_n`` (the top's synchronized core reset),
``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``, and the three
chains below. Every ``bc_out_*`` and ``qc_out_*`` port has the width of its
``*_in_*`` namesake and is driven from the tile's input register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``bc_in_key_valid``
     - 1
     - a key slice is on ``bc_in_key_data``
   * - ``bc_in_key_first``
     - 1
     - slice 0 of a key, with ``pos``, ``time``, ``exp`` and the group flags
   * - ``bc_in_key_gfirst``
     - 1
     - with slice 0: the first key of a group
   * - ``bc_in_key_glast``
     - 1
     - with slice 0: the last key of a group
   * - ``bc_in_key_data``
     - 64
     - four BF16 key elements; bias value when ``bc_in_bias_we``
   * - ``bc_in_key_pos``
     - 16
     - key position; table and entry when ``bc_in_bias_we``
   * - ``bc_in_key_time``
     - 32
     - key timestamp
   * - ``bc_in_key_exp``
     - 8
     - largest exponent field of the key row
   * - ``bc_in_val_valid``
     - 1
     - a value slice is on ``bc_in_val_data``
   * - ``bc_in_val_data``
     - 64
     - four BF16 value elements
   * - ``bc_in_bias_we``
     - 1
     - bias-table write
   * - ``bc_in_drain_req``
     - 1
     - drain-register read request
   * - ``bc_in_drain_hop``
     - 3
     - tiles still to pass; forwarded decreased by one, dropped at 0
   * - ``qc_in_valid``
     - 1
     - a query beat
   * - ``qc_in_first``
     - 1
     - beat 0 of a query load
   * - ``qc_in_hop``
     - 3
     - tiles still to pass; forwarded decreased by one, dropped at 0
   * - ``qc_in_data``
     - 32
     - two BF16 query elements
   * - ``qc_in_meta``
     - 4
     - position, timestamp and presence nibbles
   * - ``rs_in_valid``, ``rs_out_valid``
     - 1
     - a drain beat
   * - ``rs_in_data``, ``rs_out_data``
     - 128
     - four FP32 row elements
   * - ``rs_in_status``, ``rs_out_status``
     - 2
     - the row's OVF (bit 0) and INV (bit 1)

The west tiles 0 to 7 take their ``bc_in``, ``qc_in`` from the east neighbour
(tile 7 from the top) and pass ``rs_out`` east. The east tiles 8 to 15 are the
mirror image. ``rs_in`` of tiles 0 and 15 is tied to zero and ``bc_out`` and
``qc_out`` of tiles 0 and 15 are unconnected.

Scratchpad stream
-----------------

``sp_data`` carries one 256-bit beat per transfer (``sp_valid`` and
``sp_ready`` high at a rising edge of ``clk``). Once ``sp_valid`` is high, it
stays high and ``sp_data`` stable until ``sp_ready`` takes the beat. Only the
rest of an aborted batch is withdrawn. A row is 32 BF16 elements in
two beats: beat 0 holds elements 0 to 15 and beat 1 elements 16 to 31, element
``i`` of a beat in bits ``[16i+15:16i]``. A time beat holds eight unsigned
32-bit timestamps, slot ``j`` in bits ``[32j+31:32j]``. Every token of a
sequence has a query row, a key row, a value row, a gate row and a timestamp.

The beats of a batch follow one fixed order, which the unit derives from the
offset table. With the groups ``G[0..NG-1]`` of :doc:`spec`:

1. The query items of ``G[0]``.
2. For each group ``G[n]`` with ``K`` keys, its keys ``k = 0 .. K-1`` in
   order. Each key ``k`` contributes, in this order: a key time beat when
   ``k`` is a multiple of 8 (the timestamps of keys ``k`` to ``k + 7``, slots
   past the last key zero), the interleaved item ``k`` of ``G[n]`` unless it
   is empty, the key row and the value row.
3. The interleaved items of ``G[n]`` from index ``K`` on, in index order,
   skipping empty items.
4. After the last group, the gate rows of ``G[NG-1]`` in token order.

The interleaved items of ``G[n]`` are numbered from 0. Items 0 to ``Q' - 1``
carry the query rows of ``G[n+1]`` (``Q'`` its query count, 0 for the last
group): item ``j`` is query row ``j``, preceded by a query time beat when
``j`` is a multiple of 8 (the timestamps of queries ``j`` to ``j + 7``, slots
past the last query zero). Items
16 to ``15 + Q''`` carry the gate rows of ``G[n-1]``, item ``16 + r`` being
gate row ``r`` (``Q''`` its query count, 0 for the first group). Items ``Q'``
to 15 are empty and take no beat, so the gate rows start at item 16 whatever
``Q'`` is. The query items of ``G[0]`` in step 1 have the same form. The
timestamps of a token in its key time beat and in its query time beat are
equal.

A group of 16 queries with ``K`` keys between full groups carries
``4.125 K + 66`` beats in its ``8 K`` cycles, so it never waits for the stream
when ``K >= 18``. Items are placed ahead of their key, so in a group of
``16 + Q''`` keys or more the last gate row of ``G[n-1]`` arrives before the
last key of ``G[n]``, which cannot start until every drain read of ``G[n-1]``
has been issued (:doc:`schedule`).

Matrix-engine stream
--------------------

Each finished row leaves as four 128-bit beats on ``me_data``, beat ``j``
holding output elements ``8j`` to ``8j+7``, element ``8j+m`` in bits
``[16m+15:16m]``. Rows leave in token order through the whole batch.
``me_valid`` stays high and ``me_data`` stable until ``me_ready`` takes the
beat. Whenever the output buffer (``stream_out``) holds a further beat, it
offers it in the cycle after the edge that takes the previous one.

Register map
------------

The registers are 32 bits wide at word addresses on ``apb_paddr``
(``apb_paddr[1:0]`` is ignored). Every register lives in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``; reads 0
   * - ``0x004``
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY`` (read only), bit 1 ``CFG_ERR``, bit 2 ``OVF``,
       bit 3 ``INV``, bit 4 ``ABORTED``
   * - ``0x008``
     - ``SEQ_COUNT``
     - RW
     - 1
     - bits 6:0, number of sequences
   * - ``0x00C``
     - ``TOTAL_LEN``
     - RW
     - 0
     - bits 15:0, closes the last sequence
   * - ``0x010``
     - ``EPSILON``
     - RW
     - ``0x3727C5AC``
     - FP32 epsilon of the layer norm (about 1e-5)
   * - ``0x014``
     - ``INFO``
     - R
     - 
     - bits 7:0 ``BIAS_DEPTH``, bits 15:8 the tile count (16)
   * - ``0x020``
     - ``CYCLES``
     - R
     - 0
     - core cycles in which ``BUSY`` is 1, over the last batch
   * - ``0x024``
     - ``KEY_PERIODS``
     - R
     - 0
     - key periods launched, over the last batch
   * - ``0x028``
     - ``ROWS_OUT``
     - R
     - 0
     - rows sent on ``me_``, over the last batch, each counted a cycle
       after its last beat
   * - ``0x100 + 4n``
     - ``OFFSET[n]``
     - RW
     - 0
     - bits 15:0, first token of sequence ``n``, ``n`` 0 to 63
   * - ``0x200 + 4n``
     - ``POS_BIAS[n]``
     - W
     - 
     - bits 15:0, BF16, ``n`` below ``BIAS_DEPTH``; reads 0
   * - ``0x300 + 4n``
     - ``TIME_BIAS[n]``
     - W
     - 
     - bits 15:0, BF16, ``n`` below ``BIAS_DEPTH``; reads 0

Undefined bits read 0. An access completes with ``apb_pslverr`` and no effect
when its address is not in the map (bias entries at ``BIAS_DEPTH`` and above
included), when it writes a read-only register, and, while ``BUSY`` is 1, when
it writes ``SEQ_COUNT``, ``TOTAL_LEN``, ``EPSILON``, an offset, a bias entry
or ``START``. ``STATUS`` and ``ABORT`` may be written while busy. A ``STATUS``
bit raised in the cycle of its W1C stays set. A counter read returns its value
in the core cycle in which the bridge performs the read. The bias tables live
in the tiles and are written over the broadcast chain, so they cannot be read
back.

Start, abort and idle
~~~~~~~~~~~~~~~~~~~~~

Writing ``START`` while idle captures and checks the configuration. For
``SEQ_COUNT`` in range, ``BUSY`` is high while the offsets are checked. A
failed check raises ``CFG_ERR`` as ``BUSY`` falls, and a refused ``START``
leaves the counters as they were. The counters restart only when the check
passes, and ``BUSY`` falls when the last output beat of the batch has been
taken on ``me_``. A batch of no tokens takes no beat and sends no row, and it
ends as soon as the scheduler's group list is complete (Batch start in
:doc:`Top-level schedule <schedule>`).

Writing ``ABORT`` while busy ends the batch. The scheduler launches no
further key period or query load. Keys already launched finish their value
slices. An output row of which at least one beat has been taken on ``me_`` is
completed, and no later row is sent. After ``ABORT``, ``me_valid`` may fall
without a transfer only for a beat that opens a row, so a first beat waiting on
``me_`` can be withdrawn. ``sp_ready`` falls at once and stays low
until the next ``START``, and beats held in the input buffers are dropped.
``ABORTED`` is raised as ``BUSY`` falls, once nothing is in flight. The unit
takes no further beat of the aborted batch, so before the next ``START``
software must withdraw the rest of that batch at the scratchpad. Writing
``ABORT`` while idle has no effect.

The abort reaches the scheduler one ``clk`` cycle after the bridge performs
the write, which is before ``apb_pready`` rises, and a row whose first beat is
taken up to that cycle is completed. The remaining beats of such a row are
offered as in normal operation, each taken at the first edge at which
``me_ready`` is high. An ``ABORT`` that reaches the scheduler before the
check has failed ends the batch with ``ABORTED`` alone. Otherwise ``CFG_ERR``
stands and the ``ABORT`` has no effect.

A read that shows ``BUSY`` 0 also shows the ``ABORTED`` or ``CFG_ERR`` of the
batch that has just ended, and any ``OVF`` or ``INV`` of its last row.

A ``CTRL`` write with ``START`` set while the unit is busy is rejected with
``apb_pslverr`` and has no effect, whatever its ``ABORT`` bit. A write of
``START`` and ``ABORT`` together while idle starts a batch, and its ``ABORT``
bit has no effect.

Clock domains and resets
------------------------

``apb_clk`` is asynchronous to ``clk``. Only the APB bridge crosses between
them, and its core side answers every access, also while ``rst_n`` is
asserted. ``clk`` must therefore run for an APB access to complete, and an
access made while ``clk`` is stopped waits until it runs.

Each reset pin is asserted asynchronously and released through a
``reset_sync`` in its own clock, two flip-flops with an asynchronous clear
that is bypassed from the pin while ``test_mode`` is 1. A domain's
``reset_sync`` is cleared by its own pin only. The other domain's reset state
reaches a domain only through a ``sync_2ff`` and is used there as a
synchronous clear, so neither the assertion nor the release of one reset is
seen asynchronously by the other domain.

Bridge
~~~~~~

The APB side holds address, write data and direction in registers from the
setup phase and raises a request level ``req``. The core side, seeing the
synchronized ``req`` high while it is armed and its acknowledge ``ack`` is
low, performs the access in one core cycle, captures read data and the error
bit, and raises ``ack``. The APB side, seeing the synchronized ``ack``,
completes the access with ``apb_pready`` and lowers ``req``. The core side
lowers ``ack`` once it sees ``req`` low. Address and data registers change only
while both ``req`` and the synchronized ``ack`` are low, so they are stable
whenever the core side samples them.

A core reset must never let a request that was raised before it take effect
after it, since the APB side may already have answered it. The core side
therefore keeps a reset flag ``crst``, which the core reset sets and which
stays set until the APB side has answered it. The APB side, seeing the
synchronized ``crst`` high, raises its own acknowledge ``crst_ack``. It
answers a pending access from the synchronized ``ack`` when that arrives, and
otherwise with ``apb_pslverr`` one ``apb_clk`` cycle after it has seen
``crst`` high, once ``crst_ack`` is high. The core reset does not clear
``ack``, and an ``ack`` raised before ``crst`` has arrived by that cycle, so
an access that the core side performed before its reset is answered as usual.
Either answer lowers ``req``. The core side clears ``crst`` when it sees the
synchronized ``crst_ack``, and the APB side lowers ``crst_ack`` when it sees
``crst`` low. The core side is armed only while ``crst`` is low, the
synchronized ``crst_ack`` is low and it has seen ``req`` low. A reset pulse on
``rst_n`` of any length, even one shorter than an ``apb_clk`` period, is thus
seen by the APB side.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone:

* All core state returns to its reset value: the registers of the map, the
  scheduler, the stream buffers, the finisher and every tile. Each of these
  units registers the synchronized reset once and acts on the registered
  copy, so all of them enter and leave reset one cycle after the output of
  ``reset_sync``. A row partly sent on ``me_`` is abandoned. The bias tables
  are not reset and keep their entries.
* ``sp_ready`` and ``me_valid`` keep their value until the first rising edge
  of ``clk`` after ``rst_n`` is asserted, and are low from that edge on until
  the units leave reset. A transfer at that edge may still take place, and it
  is lost with the rest of the batch, because the units register the reset at
  that edge and the logic behind the port is not yet in reset there. No port
  takes a transfer while the logic behind it is in reset.
* An APB access that the core side performed before it entered reset is
  answered as usual (OKAY, or its usual error), and a bias write so performed
  takes effect in every tile. An access that the core side had not performed,
  or one that starts before the APB side has lowered ``crst_ack`` again,
  completes with ``apb_pslverr`` and no effect. An access that starts 5
  ``apb_clk`` cycles or more after ``rst_n`` is released behaves normally.

``apb_rst_n`` alone:

* The APB side returns to idle, with ``apb_pready`` and ``apb_pslverr`` low
  from the first ``apb_clk`` edge after ``apb_rst_n`` is asserted. The core
  keeps running and keeps its registers.
* An access whose request the core side had already taken is performed. One
  that it had not taken is not performed. The master sees neither outcome,
  since its access was ended by the reset.
* The core side lowers ``ack`` once it sees ``req`` low, and the APB side
  starts no new request until it sees ``ack`` low.

In the first two ``clk`` cycles after ``rst_n`` is released (at the output
of its ``reset_sync``) ``sp_ready`` and ``me_valid`` are 0, and in the first
``apb_clk`` cycle after ``apb_rst_n`` is released (counted from the pin) an
access starts normally and completes as above.

Scan
----

Every flip-flop but the reset synchronizers is a scan flip-flop. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Each chain
stays in one clock domain. Each tile has 8 chains and the top threads them,
with its own flip-flops, into 16 chains on ``scan_in`` and ``scan_out``.
Clock gates are ICG cells whose test enable is driven by ``scan_en``.

The scan ports carry data only in shift mode. In functional mode ``scan_en`` is
low, so ``scan_in`` reaches only SI pins that the scan multiplexers deselect,
and ``scan_out`` must not be sampled. Setup is therefore checked on them in
shift mode only, and hold in both modes.
