Isiro-ATTN specification
========================

Isiro-ATTN is the jagged pointwise-attention unit of a generative-recommendation
training accelerator. It reads packed user-action sequences from the activation
scratchpad, scores every query against the keys of its own sequence, weights the
values by the SiLU of each score, layer-normalizes and gates each result row,
and sends BF16 rows to the matrix engine. The unit is built in ASAP7 for a
1.0 GHz core clock as two levels: the tile ``attn_tile``, hardened once and
placed 16 times in one row, and the top ``isiro_attn``, which holds control, the
two streams, the register bus and the row finisher. Every table is built from
flip-flops. There are no SRAM macros.

This document is normative for the RTL, the reference model in ``model/`` and
the testbenches. Port lists, the stream beat order and the register map are in
:doc:`interface`. Cycle rules of the top are in :doc:`schedule`.

Number formats
--------------

BF16 has 1 sign bit, 8 exponent bits (bias 127) and 7 fraction bits. FP32 has 1
sign bit, 8 exponent bits and 23 fraction bits. Every arithmetic unit of the
design follows the rules below, so that the model and the RTL agree bit for bit.

* An input whose exponent field is 0 is read as a zero of its sign
  (subnormals are never produced or read).
* An exponent field of 255 with a zero fraction is an infinity, and with a
  non-zero fraction a NaN. Every NaN result is the canonical quiet NaN
  (FP32 ``0x7FC00000``, BF16 ``0x7FC0``).
* Rounding is round-to-nearest-even (RNE). A result is first rounded to the
  destination precision with an unbounded exponent. If the rounded exponent is
  above the destination range the result is an infinity of its sign, and the
  overflow status is raised (only when no operand was an infinity or NaN).
  If it is below the normal range the result is a zero of its sign.
* An exact zero sum is +0, except that (-0) + (-0) is -0.
* The sign of a product, zero included, is the XOR of the operands' signs.
* Infinity minus infinity and infinity times zero give NaN. Any NaN operand
  gives NaN. Infinity plus or times a finite non-zero operand gives the
  infinity of the usual sign.

``fp32_add(a, b)`` and ``fp32_mul(a, b)`` below denote these operations.
``bf16(x)`` is the RNE conversion of an FP32 value to BF16 by the same rules.
A BF16 value converts to FP32 exactly by appending 16 zero bits.

Score
-----

A tile holds one query ``q[0..31]`` and receives keys ``k[0..31]``, both BF16.
The score is one fused dot product.

1. If any ``q[i]`` or ``k[i]`` has exponent field 255, the score is NaN and the
   invalid-input status is raised. Steps 2 to 5 are skipped.
2. Let ``eq[i]`` and ``ek[i]`` be the exponent fields and ``Eq = max(eq)``,
   ``Ek = max(ek)`` over all 32 elements (zeros included, with field 0). The
   anchor is ``A = Eq + Ek``. The top computes ``Ek`` and sends it with the
   key's first slice. The tile computes ``Eq`` while the query is loaded.
3. For each ``i`` with both exponent fields non-zero, let
   ``P[i] = (128 + fq[i]) * (128 + fk[i])``, a 16-bit integer, and
   ``d[i] = A - eq[i] - ek[i]``, which is never negative. The aligned magnitude
   is ``T[i] = floor(P[i] * 2^18 / 2^d[i])``, a 34-bit integer (bits more than
   32 places below the anchor are truncated). ``T[i]`` is 0 when ``d[i] >= 34``
   and for every pair with a zero element. The signed term is ``+T[i]`` or
   ``-T[i]`` by the XOR of the two signs.
4. The 32 signed terms are summed exactly into ``S``, a 40-bit two's-complement
   integer (sign, 7 integer bits, 32 fraction bits). Its value is
   ``S * 2^(A - 254 - 32)``.
5. ``S = 0`` gives +0. Otherwise the magnitude ``|S|`` is rounded once, RNE, to
   a 24-bit significand, and the result is an FP32 with the sign of ``S`` and
   the value above, overflowing to infinity or flushing to zero by the common
   rules. Internally the unbiased exponent ``p + A - 286`` (``p`` the leading
   one position of ``|S|``) spans -286 to +260, so it is carried as a 10-bit
   signed value.

Biases
------

Each tile holds two tables of ``BIAS_DEPTH`` BF16 entries, ``pos_bias`` and
``time_bias``. ``BIAS_DEPTH`` is a package constant from 16 to 64.

The position bucket uses the distance ``d = q_pos - k_pos`` between the
query's and the key's positions in their sequence (16 bits each):

* ``d <= 0``: bucket 0.
* ``0 < d < 8``: bucket ``d``.
* ``d >= 8``: with ``p = floor(log2 d)`` and ``m`` the two bits of ``d``
  below its leading one, ``f = 8 + 4 * (p - 3) + m`` (at most 59).
* The bucket is ``min(f, BIAS_DEPTH - 1)``.

The log-time bucket uses ``dt = q_time - k_time``, computed as a signed 33-bit
difference of the unsigned 32-bit timestamps, so that timestamps that go
backwards give a negative ``dt``:

* ``dt <= 0``: bucket 0.
* ``dt = 1``: bucket 1.
* ``dt >= 2``: with ``p = floor(log2 dt)`` and ``b`` the bit of ``dt`` below its
  leading one, ``f = 2 * p + b`` (at most 63).
* The bucket is ``min(f, BIAS_DEPTH - 1)``.

With ``BIAS_DEPTH = 64`` every bucket of the log-time table can be reached.
A smaller depth saturates both functions at its last entry. The biased score is

``x = fp32_add(fp32_add(score, pos_bias[bp]), time_bias[bt])``

with the two BF16 entries converted to FP32. An entry with exponent field 255
raises the invalid-input status when it is read for an unmasked key.

SiLU
----

``silu_pwl`` maps the FP32 ``x`` to a BF16 result ``s``.

* NaN gives NaN. ``+inf`` gives ``+inf``. ``-inf`` gives +0.
* ``x >= 8`` gives ``bf16(x)``.
* ``x < -8`` gives +0.
* Otherwise ``X = trunc(x * 4096)`` (truncated toward zero) is a signed 16-bit
  integer in ``[-32768, 32767]``. The segment is ``n = (X >> 10) + 32``
  (arithmetic shift, so ``n`` is 0 to 63 and segment ``n`` covers
  ``[-8 + n/4, -8 + (n+1)/4)``). With the segment's slope ``K[n]`` (signed
  16-bit, scale ``2^-14``) and intercept ``B[n]`` (signed 16-bit, scale
  ``2^-12``), ``Y = ((K[n] * X) >> 14) + B[n]`` with an arithmetic shift.
  ``Y = 0`` gives +0. Otherwise the result is ``bf16(Y * 2^-12)``, rounded RNE
  once from the exact value of ``Y``.

The table is the chord of ``x * sigmoid(x)`` over each segment:
``K[n] = round(2^14 * (silu(b) - silu(a)) / 0.25)`` and
``B[n] = round(2^12 * (silu(a) - slope * a))`` with ``a = -8 + n/4``,
``b = a + 0.25`` and ``slope = K[n] / 2^14``, where ``round`` is to nearest
with ties away from zero. ``model/tables.py`` generates it and writes
``rtl/silu_table_pkg.sv``.

Masking and accumulation
------------------------

A key whose position is greater than the query's position is masked. A masked
key changes no accumulator and raises no status. For an unmasked key the tile
adds, for every element ``e`` of the value row ``v``,

``acc[e] = fp32_add(acc[e], fp32_mul(s, v[e]))``

where ``s`` and ``v[e]`` are BF16 read as FP32. The product of two BF16
significands is exact in FP32, so ``fp32_mul`` rounds only at the range limits.
Keys are accumulated in key order, which is the order of the stream, and every
accumulator starts each group at +0. The row of a tile for its query is the 32
accumulators after the group's last key.

Status
------

Two sticky status bits are raised by the tiles and collected by the top
(``STATUS.OVF`` and ``STATUS.INV``).

* OVF: an overflow by the common rules in the score rounding, either bias add,
  the SiLU result, a value product or an accumulator add, for an unmasked key.
* INV: a query or key element, a bias entry read or a value element with
  exponent field 255, for an unmasked key.

The tile gathers both bits over a group for its row and returns them with the
row's drain beats. The top ORs them into ``STATUS`` when it reads the row for
its statistics.

Row finisher
------------

The finisher takes a tile's row ``x[0..31]`` (FP32), the token's gate row
``g[0..31]`` (BF16) and ``EPSILON`` (FP32) and produces 32 BF16 outputs. The
learned scale of the layer norm is folded into the next projection, so the
finisher applies none. Statistics use a centered one-pass method that merges
partial results pairwise, so that the variance is never negative and keeps its
precision for rows with a large mean.

Per beat ``b`` (elements ``4b`` to ``4b+3``, read in beat order):

.. code-block:: text

   s    = fp32_add(fp32_add(x0, x1), fp32_add(x2, x3))
   m    = fp32_mul(s, 0.25)
   d_i  = fp32_add(x_i, -m)                  for i = 0..3
   M    = fp32_add(fp32_add(d0*d0, d1*d1), fp32_add(d2*d2, d3*d3))

where ``d*d`` is ``fp32_mul(d, d)``. Two partial results ``(mA, MA)`` and
``(mB, MB)``, each over ``n`` elements, merge as

.. code-block:: text

   t = fp32_add(mB, -mA)
   t = fp32_mul(fp32_mul(t, t), n / 2)
   M = fp32_add(fp32_add(MA, MB), t)
   m = fp32_mul(fp32_add(mA, mB), 0.5)

Beats merge as (0,1), (2,3), (4,5), (6,7) with ``n = 4``, then (01,23) and
(45,67) with ``n = 8``, then the last merge with ``n = 16``. The row's mean is
the final ``m``, its variance ``var = fp32_mul(M, 2^-5)``, and
``v = fp32_add(var, EPSILON)``.

The reciprocal square root ``r = rsqrt(v)``:

* ``v`` NaN or negative (sign set and non-zero) gives NaN. ``v = ±0`` gives
  ``+inf``. ``v = +inf`` gives +0.
* Otherwise ``v = 1.f * 2^E`` with ``E = exponent field - 127``. Let
  ``k = E >> 1`` (arithmetic) and ``r = E - 2k``. The seed index is
  ``i = 32 * r + f[22:18]`` and the seed is ``y = T[i] * 2^-k``, an exact
  exponent adjustment. ``T`` has 64 FP32 entries,
  ``T[i] = bf16(1 / sqrt(2^r * (1 + (f + 0.5) / 32)))`` read back as FP32,
  with ``f = i mod 32`` and ``r = i div 32``. ``model/tables.py`` writes it into
  ``rtl/rsqrt_table_pkg.sv``.
* ``h = fp32_mul(v, 0.5)``, then two Newton steps, each
  ``t = fp32_mul(y, y)``, ``t = fp32_mul(h, t)``, ``t = fp32_add(1.5, -t)``,
  ``y = fp32_mul(y, t)``. The result is the final ``y``.

A row whose variance is zero therefore gives ``rsqrt(EPSILON)``. Each output is

``o[i] = bf16(fp32_mul(fp32_mul(fp32_add(x[i], -mean), r), g[i]))``.

Negation (``-m``, ``-t``, ``-mean``) flips the sign bit only.

Jagged batches
--------------

Software writes ``SEQ_COUNT`` (N, 1 to 64), the offset table ``OFFSET[0..N-1]``
and ``TOTAL_LEN`` and sets ``CTRL.START``. Sequence ``n`` has the length
``L[n] = OFFSET[n+1] - OFFSET[n]``, with ``OFFSET[N]`` read as ``TOTAL_LEN``.
At start the configuration is captured and checked: ``1 <= N <= 64`` and
``OFFSET[0] <= OFFSET[1] <= ... <= OFFSET[N-1] <= TOTAL_LEN``. A failed check
raises ``STATUS.CFG_ERR`` and takes no beat, and the unit returns to idle.

A sequence of length ``L`` is processed in ``ceil(L/16)`` groups. Group ``g``
has ``Q = min(16, L - 16g)`` queries, the tokens at positions ``16g`` to
``16g + Q - 1``, and ``K = 16g + Q`` keys, the positions 0 to ``16g + Q - 1``.
Query ``j`` of a group (``0 <= j < Q``) goes to the west chain at hop ``j/2``
(tile ``7 - j/2``) when ``j`` is even and to the east chain at hop ``j/2``
(tile ``8 + j/2``) when ``j`` is odd. A tile without a query in a group is idle
for that group, with its compute clocks gated. A sequence of length zero is
skipped. The groups of all sequences form one list ``G[0..NG-1]`` in sequence
order, and group ``G[n+1]`` overlaps ``G[n]`` as described in :doc:`schedule`.

A group of one key that is neither the first nor the last group of the batch
is closed by an extra key period: a key at position ``0xFFFF`` with zero data
and value, which every tile masks. Without it the group's only key, being its
last, would wait for the previous group's drain reads, which wait for gate rows
that follow query rows in the stream that cannot be loaded before that key has
started. The extra period counts in ``KEY_PERIODS``.

Tile
----

Chain signals
~~~~~~~~~~~~~

The tile ports are listed in :doc:`interface`. Every ``*_in_*`` input is
captured in the tile's input register, and every ``*_out_*`` output of the
broadcast and query chains is driven from that register, so that the next tile
sees each signal one cycle later. In this section "cycle ``t``" is the cycle in
which a signal is held in the receiving tile's input register.

Keys
~~~~

A key arrives as eight slices of four BF16 elements in eight consecutive cycles
``t0`` to ``t0 + 7`` with ``bc_in_key_valid`` high. Slice ``s`` holds elements
``4s`` to ``4s+3``, element ``4s+m`` in bits ``[16m+15:16m]`` of
``bc_in_key_data``. With slice 0 the top raises ``bc_in_key_first`` and drives
``bc_in_key_pos`` (the key's position in its sequence), ``bc_in_key_time`` and
``bc_in_key_exp`` (``Ek``), and ``bc_in_key_gfirst`` or ``bc_in_key_glast`` when
the key is the first or the last of its group. A key may be both. Slices of two
keys start at least 8 cycles apart.

The value row of the key arrives as eight slices in cycles ``t0 + 24`` to
``t0 + 31`` on ``bc_in_val_data`` with ``bc_in_val_valid`` high, in the same
element order.

At slice 0 of a key with ``bc_in_key_gfirst`` the tile moves its next query
into its current query, and the accumulators of the new group start at +0.
The status bits of a row cover exactly the unmasked keys of its group, so the
flags of the previous group's last keys, which are still in the pipeline, go
to the previous row. The tile's score path has exactly 17 register stages
from the register holding slice 7 (cycle ``t0 + 7``) to the score register,
which therefore holds the key's SiLU result and mask in cycles ``t0 + 24`` to
``t0 + 31``, the cycles of its value slices.

Drain
~~~~~

Slice ``s`` of the value row updates the accumulators of elements ``4s`` to
``4s+3``. After the value slices of a key with ``bc_in_key_glast`` the tile's
row is complete once its last adds have left the accumulator pipeline, and it
is copied into the drain register. The drain register holds the new row from
cycle ``t0 + 40`` at the latest and keeps the previous row until cycle
``t0 + 31`` at the earliest, where ``t0`` is the first slice of that last key.
The drain register and its status bits stay unchanged until the next copy. A
tile that is idle for a group copies nothing into its drain register.

Query loads
~~~~~~~~~~~

A query is loaded into a tile's next-query register as 16 beats on the query
chain. Beat ``b`` carries elements ``2b`` (bits ``[15:0]``) and ``2b+1`` (bits
``[31:16]``) on ``qc_in_data`` and a nibble on ``qc_in_meta``: beats 0 to 3
carry ``q_pos`` from its low nibble up, beats 4 to 11 carry ``q_time`` from its
low nibble up, bit 0 of beat 12 is the presence flag, and the other nibbles are
0. Beat 0 has ``qc_in_first`` high. Each beat has ``qc_in_valid`` high and
``qc_in_hop``, the number of tiles still to pass. A tile takes a beat whose hop
is 0 and forwards every other beat with its hop decreased by one. Beats need
not be consecutive, and a load to one tile is never interleaved with a load to
another on the same chain. The last beat of a load must be held in the tile's
input register in cycle ``t0 - 2`` or earlier, where ``t0`` is the cycle of
slice 0 of the first key of the group that uses the query. A tile with the presence flag 0 stays idle for the
group that starts with the next ``bc_in_key_gfirst``.

Drain reads
~~~~~~~~~~~

The top reads a tile's drain register with ``bc_in_drain_req`` and
``bc_in_drain_hop``, forwarded like a query beat. The addressed tile, holding
the request in cycle ``c``, drives its row as eight beats on ``rs_out_data``
in cycles ``c + 1`` to ``c + 8``: beat ``j`` holds elements ``4j`` to
``4j+3``, element ``4j+m`` in bits ``[32m+31:32m]``, with ``rs_out_valid``
high and the row's status bits on ``rs_out_status`` (bit 0 OVF, bit 1 INV).
In every other cycle a tile's ``rs_out_*`` registers take its ``rs_in_*``
inputs, so beats move one tile toward the center each cycle. The top issues
reads so that no two rows meet on a chain (:doc:`schedule`).

Bias-table writes
~~~~~~~~~~~~~~~~~

While no key is in flight the top writes bias entries with ``bc_in_bias_we``:
``bc_in_key_pos[15]`` selects the table (0 position, 1 log-time),
``bc_in_key_pos[5:0]`` the entry and ``bc_in_key_data[15:0]`` the BF16 value.
Every tile takes every write. Entries at ``BIAS_DEPTH`` and above do not exist.

Reset
~~~~~

``rst_n`` of the tile is the top's synchronized core reset. The tile registers
it once and uses the registered copy as a synchronous reset, as every unit of
the top does with the same reset, so that the reset reaches each unit's
registers from a register next to them. Reset clears the
chain valid bits, the tile's control state, its status bits and the presence
flags, and forces every clock-gate enable on so that gated registers see it.
Query, bias, accumulator and drain data are not reset, and neither is
``bc_in_bias_we`` on its way through the chain, so that a bias write that has
entered the chain reaches every tile and the tables stay equal.

Floorplan and clocking
----------------------

(Derived from the first synthesis; see :doc:`floorplan`.)

Implementation rules
--------------------

A clock gate drives a few hundred registers at most. Where one enable
covers more, as in the row finisher (4,807 registers on 14 gates), it drives
several gates, so that no gated branch of the clock tree runs far ahead of
the free registers that drive its enable.

Registers duplicated to cut fan-out are listed with their worst slack on the
placed tile, once with the copies and once with each group merged back into
one register, in the run record of the cloned registers. Where the copies of a
group are equal, copy 0 is the one kept when the group is merged. Copies made
by synthesis or by timing repair belong in the same record. The placed tile
of that record has none.

RTL freeze
----------

The RTL is frozen at commit 902e251, the RTL from which both levels were
first taken to GDS (tile run ``attn_tile_route_4``, top run 8). The outlines
are frozen with it: 58.752 x 141.21 um for the tile and 1,203.174 x 150.12 um
for the top. From then on an RTL or outline change needs a reason from a
report, a review finding or a failing test, and is recorded in ``runs/``
with that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 037445b
     - ``reg_file`` counts a sent row a cycle after its last beat
       (``row_sent``), so that ``me_ready`` no longer reaches the
       ``ROWS_OUT`` counter
     - sign-off of ``isiro_attn_final_12``: the worst setup paths at SS
       (-49.1 ps) ran from ``me_ready`` into the counter
   * - a2884a5
     - ``scheduler`` takes no end decision in the first cycle of a batch
     - top bench run ``restart``: a second ``START`` after a batch that
       ended was lost
   * - a2884a5
     - ``reg_file`` restarts ``CYCLES``, ``KEY_PERIODS`` and ``ROWS_OUT``
       when the batch begins, after the check, and counts the check's busy
       cycles aside
     - top bench run ``refused``: a refused ``START`` cleared the counters
   * - a2884a5
     - ``reg_file`` reads the end-of-batch status pulses into ``STATUS`` in
       their own cycle
     - top bench run ``status_end``: a read showed ``BUSY`` 0 without
       ``ABORTED`` or ``CFG_ERR``
   * - a2884a5
     - the bias write enable in ``reg_file``, ``bcast_drive`` and the tile's
       ``bcast_port`` is not reset, and ``apb_bridge`` keeps ``ack`` through
       a core reset
     - top bench run ``bias_reset``: a core reset during a bias write left
       the tiles' tables unequal
   * - a2884a5
     - ``stream_in`` and ``stream_out`` gate ``sp_ready`` and ``me_valid``
       with the registered reset alone
     - top bench run ``reset_ports``: both fell between ``clk`` edges when
       ``rst_n`` was asserted
