Top-level schedule
==================

The control of ``isiro_attn`` is four units. ``stream_in`` takes scratchpad
beats, decodes them in the stream order of :doc:`interface` and places them in
row buffers. ``kv_stage`` holds the key and value rows and reads them out as
slices. ``scheduler`` checks the configuration, walks the groups and decides
when each key period and each query load starts and when a group goes to the
row finisher. ``bcast_drive`` holds the head registers of the two broadcast
chains and the two query chains. Every decision depends only on register
state, so the output timing of a batch follows from the rules below, the offer
pattern on ``sp_``, ``me_ready`` and the row finisher rules of
:doc:`finisher`.

Cycle numbering
---------------

Cycle ``c`` starts at rising edge ``c`` of ``clk``, and a register written at
edge ``c`` holds the new value throughout cycle ``c``. A beat is accepted at
edge ``c`` when ``sp_valid`` and ``sp_ready`` are both high at that edge. The
testbench counts edges from the first accepted beat (edge 0). A head cycle is
a cycle in which a head register of ``bcast_drive`` holds a signal. Tile 7 and
tile 8 hold it one cycle later, and the tile at hop ``k`` ``k + 1`` cycles
later.

Scratchpad input
----------------

An accepted beat is held in the input register in cycle ``c`` and written into
its buffer at edge ``c + 1``. A row (two beats) is complete from cycle
``e + 1`` when its beat 1 was accepted at edge ``e``.

Buffers
~~~~~~~

A slot of a row buffer is taken at the edge that accepts the row's beat 0 and
released at the edge given below. It counts as free in cycle ``c`` if it was
released at an edge at or before ``c``. Time beats go to two registers of eight
timestamps, one for keys and one for queries, and never wait. A row copies its
timestamp from the register when its beat 0 is written.

.. list-table::
   :header-rows: 1

   * - buffer
     - rows
     - holds
     - released at edge
   * - key
     - 3
     - key rows with timestamp and largest exponent
     - ``h + 3``
   * - value
     - 6
     - value rows
     - ``h + 27``
   * - west query
     - 2
     - query rows ``j`` even, with timestamp
     - ``b + 11``
   * - east query
     - 2
     - query rows ``j`` odd, with timestamp
     - ``b + 11``
   * - gate
     - 2
     - gate rows in token order
     - ``t + 1``

Here ``h`` is the head cycle of slice 0 of the row's key, ``b`` the head cycle
of beat 0 of the row's load, and ``t`` the cycle in which ``gate_valid`` and
``gate_ready`` are both high for the row. The early releases are safe because a
new row is written three edges after its slot is released at the earliest,
and half a row at a time, after the old half has been read.

Ready
~~~~~

``sp_ready`` is a register. It is 1 in cycle ``c + 1`` exactly when, in cycle
``c``, the unit is streaming, no abort is seen, beats of the batch remain and
the first row start among the next two beats has a free slot in its buffer.
The next two beats are beats ``a`` and ``a + 1`` of the stream, where ``a``
beats have been accepted at edges up to ``c``. A row start is beat 0 of a key,
value, query or gate row. When neither beat starts a row, the condition holds.
At most one of the two beats starts a row, so a row start is never accepted
without a free slot, whether or not beat ``a`` is taken at edge ``c + 1``.
When beat ``a`` is the last beat of the batch and ``sp_ready`` is high in cycle
``c``, ``sp_ready`` is 0 in cycle ``c + 1``, so that no beat beyond the batch
can be taken. From the first edge after the core reset is asserted until
``stream_in`` leaves reset, ``sp_ready`` is low.

Batch start
-----------

``start`` from the register file in cycle ``s`` captures ``SEQ_COUNT`` (N) and
``TOTAL_LEN``. If N is 0 or above 64, ``cfg_err`` pulses in cycle ``s + 1`` and
``busy`` stays low. Otherwise ``busy`` is high from cycle ``s + 1``. The
offset read port is registered, so ``OFFSET[i]`` is checked in cycle
``s + 2 + i`` against the previous offset and ``TOTAL_LEN``, and the check
takes N + 1 cycles. A failed check pulses ``cfg_err`` in the next cycle, and
``busy`` is low from that cycle.

After the check the scheduler reads the offset table again, one entry a cycle,
and writes the groups ``G[0..NG-1]`` of the specification into a list of eight
entries, each with its query count Q and group index g (K = 16g + Q). A
sequence of length zero costs three cycles and adds no group. ``sp_ready`` first
rises once the list is full or complete, at most ``4N + 40`` cycles after
``start``. The list then always runs ahead of the decoder, which never waits
for it. A batch of no tokens takes no beat and ends as soon as its list is
complete.

Key periods
-----------

Key periods are launched in stream order. Slice 0 of period ``p`` is in the
head register in cycle ``h[p]``, the earliest cycle for which all of the
following hold. The scheduler decides in cycle ``h[p] - 2`` from register
state.

.. list-table::
   :header-rows: 1

   * - rule
     - condition
   * - spacing
     - ``h[p] >= h[p-1] + 8``
   * - rows
     - the key row and the value row are complete in cycle ``h[p] - 2``
       (value beat 1 accepted at edge ``h[p] - 3`` or earlier)
   * - queries
     - first key of ``G[n]``: the last beat of the last load of ``G[n]`` on
       each chain is in the head in cycle ``h[p] - 3`` or earlier
   * - last key
     - group's last period: the last-key flag is low in cycle ``h[p] - 2``
   * - abort
     - no abort seen in cycle ``h[p] - 2`` or earlier

In a period the head holds key slice ``s`` in cycle ``h + s`` and value slice
``s`` in cycle ``h + 24 + s`` (``s`` = 0 to 7), on both broadcast chains. With
slice 0 it holds ``bc_in_key_first``, the key's position in its sequence
(the key index ``k`` in its group), its timestamp, ``Ek``, and
``bc_in_key_gfirst`` (``k = 0``) and ``bc_in_key_glast`` (``k = K - 1``).
``key_period`` pulses in cycle ``h - 1``.

Closing period
~~~~~~~~~~~~~~

A group of one key that is neither the first nor the last group of the batch
(a sequence of length 1 between others) is sent as two periods. The key's own
period carries ``gfirst`` only. A closing period follows with ``glast``,
position ``0xFFFF``, zero data, time and exponent, and value slices of zeros.
It obeys the spacing, last-key and abort rules and counts as a key period.
Every query has a position below ``0xFFFF``, so the closing key is masked in
every tile and changes no row.

The closing period is needed to avoid a deadlock. Without it the only key of
such a group would wait for the previous group's drain reads, which need the
previous group's gate rows, which follow the next group's query rows in the
stream, which cannot be loaded before the group's first key has started.

Query loads
-----------

Every group ``G[t]`` gets 16 loads, one for every tile. Load ``j`` goes on the
west query chain at hop ``j/2`` when ``j`` is even and on the east chain at
hop ``j/2`` when ``j`` is odd. For ``j < Q`` it carries query row ``j`` with
``q_pos = 16g + j`` and presence 1. For ``j >= Q`` it has presence 0 and zero
data, position and time. Each chain runs its loads in the order of groups and
hops, 16 beats in consecutive head cycles ``b`` to ``b + 15``, beat ``i``
formatted as the specification's Query loads section describes.

A load starts in the earliest head cycle ``b`` for which all of the following
hold, again decided in cycle ``b - 2``:

.. list-table::
   :header-rows: 1

   * - rule
     - condition
   * - chain
     - ``b >= b' + 16``, with ``b'`` the previous load on the same chain
   * - row
     - ``j < Q``: the query row is complete in cycle ``b - 2``
   * - group
     - ``t = 0``: ``b >= 2``. ``t >= 1``: ``b >= h_first + 1``, with
       ``h_first`` the head cycle of slice 0 of the first key of ``G[t-1]``
   * - abort
     - no abort seen in cycle ``b - 2`` or earlier

The group rule keeps the next-query register of a tile until the first key of
the group that uses it has reached the tile.

Hand-over and the last-key rule
-------------------------------

Let ``k_last`` be the head cycle of slice 0 of a group's last period.
``group_valid`` is high in cycle ``k_last + 39`` exactly, with
``group_rows = Q``. Reads requested from that cycle on find the new rows in
the drain registers.

The last-key flag is set in cycle ``k_last - 1`` of every group and cleared by
``group_done``: with ``group_done`` high in cycle ``d`` the flag is low from
cycle ``d + 1``, so the next group's last period starts in head cycle ``d + 3``
or later. The previous rows then stay in the drain registers long enough,
because every read of them is requested before the new rows are copied in. At
most one group is handed over and not yet done at any time.

Bias-table writes
-----------------

``bias_we`` from the register file in cycle ``c`` (only while idle) puts a
write in the head in cycle ``c + 1``: ``bc_in_bias_we`` high,
``bc_in_key_pos[15]`` the table, ``bc_in_key_pos[5:0]`` the entry and
``bc_in_key_data[15:0]`` the value.

Abort
-----

An abort from the register file in cycle ``a`` stops the batch:

* ``sp_ready`` is low from cycle ``a + 1`` until the next start. A beat
  accepted at edge ``a + 1`` is dropped with every buffered row, except the
  value rows of periods already launched.
* No key period or load is decided from cycle ``a`` on. A period or load
  decided earlier completes, with its value slices.
* No ``group_valid`` follows. The finisher and ``stream_out`` see ``abort`` in
  cycle ``a + 1``.
* ``busy`` falls and ``aborted`` pulses once no period, load, row or output
  beat is in flight.

Idle
----

A batch is complete when every beat has been accepted, every period launched
and its value slices sent, every group handed over, and the finisher and
``stream_out`` hold no work. ``busy`` is low from the cycle after this is
first seen.

Sizing
------

Key and value rows
~~~~~~~~~~~~~~~~~~

The key and value buffers set how far the stream runs ahead of the
broadcast. This matters most in a group of 32 keys between two groups of 16
queries. Its 32 interleaved items fill every key, so item 31, the last gate row
of the previous group, comes just before the last key row. That key may start
only 3 cycles after the previous group's ``group_done``, which needs that gate
row.

The stream therefore runs two key periods ahead. While key ``n`` is broadcast,
key rows ``n + 1`` and ``n + 2`` are held, which takes three key rows. The value
of key ``n - 3`` is broadcast in the same period, values ``n - 2`` to ``n``
wait for their slices, and values ``n + 1`` and ``n + 2`` are held, which
takes six value rows. Both buffers release a slot three cycles into the period
(``h + 3`` and ``h_(n-3) + 27 = h + 3``), so key row and value row ``n + 3``
can follow at once. For a 256-token sequence the last gate row of ``G[0]`` is
then complete in cycle 495 and ``group_done`` follows in 498, 15 cycles before
the last key of ``G[1]`` needs it (513). With two key rows and five value rows
the stream runs one period ahead, and the same events come in 503 and 506,
leaving 7 cycles.

Gate rows
~~~~~~~~~

The finisher takes gate row ``r`` of a group in its decision for the second
read of that row, nine slots after the first read, so in steady state in cycle
``v + 73 + 8r`` with ``v`` the cycle of ``group_valid``. Gate row ``r`` of
``G[n-1]`` is item ``16 + r`` of ``G[n]`` and is accepted just ahead of key
``16 + r``. In the 256-token sequence below every gate row is complete 0 to 5
cycles before the finisher takes it, in the last group of the batch as well.
With every beat offered at once and ``me_ready`` high, two rows are therefore
enough in every test case.

The gate rows start at item 16 because an earlier place brings them in far
ahead of the finisher. If they followed the query rows of ``G[n+1]`` directly,
they would be items 0 to 15 in the last group of a batch and would start at
item ``Q'`` after a group of ``Q' < 16`` queries. Gate row 15 would then be
accepted about 100 cycles after the group's first key and taken about 225
cycles after it, and only a buffer of 16 rows (8,192 flip-flops) would keep the
key periods free of gaps.

The buffer holds two rows. A long stall on ``me_`` stops the finisher once
its credits are spent, and the stream then stops at the next gate row, so the
key periods of the next group wait too. In the ``stalls`` test case 202 of 330
key periods start later than with 16 rows, by up to 289 cycles. The throughput
requirement holds with ``me_ready`` high, and 11 rows, which would carry that
case through its stalls, cost 4,608 more flip-flops. ``model/check_gate_depth.py``
compares the key periods of every test case with those of a 16-row buffer and
fails when a case with every beat offered and ``me_ready`` high loses a cycle.

Query rows
~~~~~~~~~~

Each chain loads one query per 16 cycles and the stream brings one query per
key period, alternating between the chains, so two rows a chain keep both
chains loading. The row buffer is released at ``b + 11``, when the beats that
read its second half have started.

Throughput of a 256-token sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch of one 256-token sequence has 16 groups of 16 queries and
``K = 16, 32, ..., 256`` keys. With every beat offered at once and
``me_ready`` high the rules give the following (cycles from the first beat).

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - first key of ``G[0]``
     - 137
   * - first key of ``G[1]`` (window start)
     - 268
   * - last gate row of ``G[0]`` complete
     - 495
   * - ``group_done`` of ``G[0]``
     - 498
   * - last key of ``G[1]``
     - 516
   * - last key of ``G[15]``
     - 17540
   * - window end
     - 17548

From the first key of ``G[1]`` to the end every period starts 8 cycles after
the previous one: 2160 periods in 17280 cycles, and 34560 query-key pairs, 16
pairs per 8 cycles. This holds because each of the following stays ahead of
the broadcast:

* The stream. A group of ``K >= 32`` keys carries at most ``4.125K + 66``
  beats in ``8K`` cycles, and each key row is accepted 16 to 21 cycles before
  its slice 0.
* The query loads. The loads of ``G[n+1]`` finish 128 cycles after the first
  key of ``G[n]`` and are needed ``8K`` cycles after it.
* The last-key rule. For ``G[1]`` the finisher closes ``G[0]`` 15 cycles
  before the last key needs it. For later groups the gate rows of the previous
  group arrive at keys 16 to 31 and the group has 48 keys or more.
* The gate rows. Each gate row of the previous group is complete 0 to 5
  cycles before the finisher takes it.
* The output credits. ``stream_out`` holds 20 beats, so the finisher can
  place a second read in every slot (see :doc:`finisher`).

Only ``G[0]`` has a gap: its
last key is followed by the first key of ``G[1]`` after 11 cycles, because the
loads of ``G[1]`` cannot start before the first key of ``G[0]`` and take 128
cycles.
