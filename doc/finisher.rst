Row finisher
============

The row finisher ``row_finisher`` layer-normalizes and gates the rows of a
group as the specification's Row finisher section defines them. It holds no
row. Each row is read twice from its tile's drain register over the result
chains. The first read feeds the statistics pipeline, and the second read feeds
the normalize pipeline, which sends the BF16 row to ``stream_out``. Both
pipelines have fixed latencies and never stall, so every rule below is a rule
about when a read may be placed.

In this document "cycle ``t``" is the cycle in which a registered output is
driven or an input is sampled. An input that is high in cycle ``t`` takes
effect in the state seen in cycle ``t + 1``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``, ``test_en``
     - in
     - 1 each
     - core clock, synchronous reset, clock-gate test enable
   * - ``abort``
     - in
     - 1
     - drops all work (see Abort)
   * - ``group_valid``, ``group_rows``
     - in
     - 1, 5
     - a group of ``Q = group_rows`` rows (1 to 16) is in the drain registers
   * - ``group_done``
     - out
     - 1
     - pulse in the cycle of the group's last drain request
   * - ``drain_req_west``, ``drain_hop_west``
     - out
     - 1, 3
     - read request on the west chain
   * - ``drain_req_east``, ``drain_hop_east``
     - out
     - 1, 3
     - read request on the east chain
   * - ``rs_west_*``, ``rs_east_*``
     - in
     - 1, 128, 2
     - drain beats (``rs_*_valid`` is not used, since every window is known)
   * - ``gate_valid``, ``gate_data``, ``gate_ready``
     - in, in, out
     - 1, 512, 1
     - gate rows in token order
   * - ``epsilon``
     - in
     - 32
     - ``EPSILON``, stable while busy
   * - ``out_valid``, ``out_data``
     - out
     - 1, 128
     - output beats to ``stream_out``
   * - ``out_taken``
     - in
     - 1
     - a beat left ``stream_out`` on ``me_`` and frees a credit
   * - ``status_ovf``, ``status_inv``
     - out
     - 1 each
     - pulses from the first read's status bits
   * - ``busy``
     - out
     - 1
     - work in flight

The module has one parameter, ``OUT_DEPTH`` (default 8), the number of beats
that ``stream_out`` holds.

Row mapping
-----------

Row ``j`` of a group (query ``j``, 0 to ``Q - 1``) is on the west chain when
``j`` is even and on the east chain when ``j`` is odd, at hop ``k = j >> 1``.
A read of hop ``k`` requested in cycle ``c`` returns beat ``b`` in cycle
``c + 4 + 2k + b``, so its window, the eight cycles of its beats, starts in
cycle ``c + 4 + 2k``.

Slots
-----

The finisher works on a grid of slots of 8 cycles. A slot counter is set to 0
in the cycle after ``group_valid`` and counts modulo 8 from there. With
``group_valid`` high in cycle ``v``, slot ``n`` of the group begins with its
decision cycle ``P(n) = v + 1 + 8n``.

In each decision cycle the finisher places at most one second read and at
most one first read, on different chains. A read of hop ``k`` placed in cycle
``P`` is requested in cycle ``P + 15 - 2k`` (``drain_req`` and ``drain_hop``
of its chain high for that cycle), so that its window is cycles ``P + 19`` to
``P + 26`` whatever the hop. Windows of one chain never overlap, because a
chain carries at most one read a slot. The first-read window of a slot goes
to the statistics pipeline and its second-read window to the normalize
pipeline.

Decision rules
--------------

Let ``f`` be the next row whose first read is not placed and ``s`` the next
row whose second read is not placed. In decision cycle ``P(n)`` the second
read is decided first, then the first read.

The second read of row ``s`` is placed when all of the following hold:

1. ``s < Q``, and the first read of row ``s`` was placed in slot ``n - 9`` or
   earlier.
2. The credit counter is at least 4 in cycle ``P(n)``.
3. The hop rule below allows it.
4. ``gate_valid`` is high in cycle ``P(n)``.

``gate_ready`` is high in cycle ``P(n)`` exactly when conditions 1 to 3 hold,
so the gate row is popped in the cycle in which the read is placed, and it is
high in no other cycle. It is decoded from the finisher's registers and does
not depend on ``gate_valid``.

The first read of row ``f`` is placed when all of the following hold:

1. ``f < Q``.
2. Fewer than 9 rows have their first read placed and their second read not
   placed, counting the second read placed in this cycle.
3. Its chain differs from that of the second read placed in this cycle.
4. The hop rule allows it.

Under the hop rule, a read of hop ``k >= 4`` is not placed on a chain whose
read in the previous slot has hop ``k - 4``, because both would be requested in
the same cycle. The first slot of a group has no previous slot.

A read that is not placed is considered again in the next decision cycle.
When the second read of row ``Q - 1`` is placed, the group is closed and no
further decision is made until the next ``group_valid``.

``group_valid`` must not arrive before the previous group is closed and its
outputs have left, which the scheduler guarantees (the next group's rows are
valid at least 39 cycles after ``group_done``). ``group_done`` is high in the
cycle in which the second read of row ``Q - 1`` is requested.

Credits
-------

The credit counter starts at ``OUT_DEPTH`` after reset. It is decreased by 4 at
the end of a decision cycle that places a second read and increased by 1 at
the end of every cycle with ``out_taken`` high, so a beat taken in cycle ``t``
counts from decision cycle ``t + 1`` on. It never exceeds ``OUT_DEPTH``.
``OUT_DEPTH`` is taken from the package constant of the same name (20 beats),
which also sets the depth of ``stream_out``, 19 slots and its output register.

Outputs and latency
-------------------

A second read placed in cycle ``P`` has its window in cycles ``W = P + 19`` to
``P + 26`` and sends output beat ``m`` (elements ``8m`` to ``8m + 7``) with
``out_valid`` high in cycle ``W + 9 + 2m``, that is ``P + 28 + 2m``. The beats
of a row are therefore in cycles ``P + 28``, ``P + 30``, ``P + 32`` and
``P + 34``, and rows leave in query order.

A first read placed in cycle ``P`` raises ``status_ovf`` and ``status_inv`` in
cycle ``P + 20`` from bits 0 and 1 of ``rs_*_status`` of beat 0 of its window
(cycle ``P + 19``).

``busy`` is high from cycle ``v + 1`` through the cycle of the last output
beat of the group (``P + 34`` for the last second read).

Datapath
--------

The mean of a row is ready 35 cycles and its reciprocal square root 67 cycles
after the start of its first window. Its second window starts at least 72 cycles after its first, so the
normalize pipeline always finds them. Every operation is one of the
specification's, in its order. A special value of ``v`` (NaN, negative, zero or
``+inf``) gives the result of ``rsqrt`` directly, without the Newton steps.

.. list-table::
   :header-rows: 1

   * - stage
     - units
     - use
   * - beat statistics
     - 10 ``fp32_add``, 4 ``fp32_mul``
     - one beat a cycle: ``s``, ``m``, ``d_i``, ``d_i * d_i``, ``M``
   * - merge unit
     - 4 ``fp32_add``, 1 ``fp32_mul``
     - the seven merges of a row on a fixed 8-cycle schedule
   * - Newton unit
     - 1 ``fp32_add``, 1 ``fp32_mul``
     - ``+ EPSILON``, seed, two Newton steps on a fixed 8-cycle schedule
   * - normalize
     - 4 ``fp32_add``, 4 ``fp32_mul``, 4 ``fp32_mul`` with ``B_SIG = 8``
     - one beat a cycle: ``x - mean``, ``* r``, ``* g``, ``bf16``
   * - queues
     - 9 means, 9 roots, ``min(4, OUT_DEPTH / 4)`` gate rows
     - results between the two reads of a row

Products by a power of two (``0.25``, ``0.5``, ``n / 2``, ``2^-5``) adjust the
exponent only, with the flush and overflow of ``fp32_mul``. ``fp32_mul`` has two
register stages, like ``fp32_add``. Its ``B_SIG`` parameter narrows the
multiplier for an operand that is a BF16 value read as FP32.

Sustained rate
--------------

A row needs two windows of 8 cycles, and the two chains provide two windows a
slot, so one row per slot is the most the chains carry. In steady state slot
``n`` holds the first read of row ``n`` and the second read of row ``n - 9``.
Because 9 is odd, the two rows are on different chains. On one chain a first
read of hop ``k`` is followed by a second read of hop ``k - 4``, and that
second read by a first read of hop ``k + 1``, so the hop rule never binds.
Each pipeline takes one beat a cycle. A group of 16 rows thus needs 25 slots.
With no wait for gates or credits the first output beat of the group is sent
in cycle ``v + 101`` and ``group_done`` comes in cycle ``v + 194``.

The rate also needs a gate row at each decision and enough credits. With
``stream_out`` as built, beat ``m`` of a row decided in cycle ``P`` leaves on
``me_`` in cycle ``P + 30 + 2m`` at the earliest and its ``out_taken`` counts
from cycle ``P + 32 + 2m``, so a row holds credits for 32 to 38 cycles. At one
row a slot the finisher then needs ``OUT_DEPTH`` of at least 19 beats. With
``OUT_DEPTH = 8`` only two rows fit in that loop, and the finisher sends one
row per 20 cycles at best (``group_done`` in cycle ``v + 362`` for 16 rows).

Abort
-----

``abort`` high in cycle ``a`` ends the group at the end of cycle ``a``. The
group, every placed read that is not yet requested, every window, the
statistics and the gate rows already popped are dropped. From cycle ``a + 1``
on, ``drain_req``, ``group_done``, ``gate_ready`` and the status pulses are low
until the next ``group_valid``, and beats of reads requested before ``a + 1``
are ignored. A ``group_valid`` in cycle ``a`` is ignored. Outputs driven in
cycle ``a`` itself stand, so a decision in cycle ``a`` may still pop a gate
row.

A row already started into ``stream_out``, with its first output beat on
``out_valid`` in cycle ``a`` or earlier, is finished. Its remaining beats go
to ``stream_out`` in their usual cycles, two apart, because ``stream_out``
works on whole rows. It completes a row of which a beat has been taken on
``me_`` and drops every other row with all four of its beats. A row whose
second read was placed in cycle ``P`` therefore sends its remaining beats when
``P + 28 <= a < P + 34``, and a row with ``a < P + 28`` sends none.

The credit counter is set to ``OUT_DEPTH`` and counts ``out_taken`` only up to
that value, because ``stream_out`` still returns the beats that it passes or
drops. If ``busy`` was high in cycle ``a``, it stays high through cycle
``a + 26``, the end of the last window that can still be on a chain, and falls
in cycle ``a + 27``.
