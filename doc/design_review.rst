Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each fault below was shown with a failing case and
the plan was fixed. The last column names the test or run that covers the
fault. A row marked *open* is covered by a later stage and is not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Groups ran one after another (query load, keys, a 24-cycle tail, a
       128-cycle drain), so a 16-key group gave 256 pairs in 344 cycles and a
       256-token batch reached about 15 pairs per 8 cycles at best.
     - high
     - Groups overlap. Each tile has a second query register loaded over a
       32-bit query chain and a drain register, and the gate rows of the
       previous group and the query rows of the next are interleaved into the
       key blocks.
     - Top bench run ``workload``: ``busy_pairs_per_8_cycles`` of at least 16
       over groups 1 to 15 of a 256-token sequence.
   * - R2
     - With four value rows in the top, value row n+1 could not be written
       until the slot of row n-3 freed at the end of key period n, so every
       key period took 9 or 10 cycles.
     - high
     - The top holds six value rows and three key rows (see R13).
     - Top bench run ``workload``: every output beat on the model's cycle,
       which requires key periods exactly 8 cycles apart.
   * - R3
     - Each bridge side was reset by the other domain's synchronized reset
       without a synchronizer, so ``rst_n`` released alone near an
       ``apb_clk`` edge could leave the request state out of step and hang
       ``apb_pready``. Scan flip-flops have no clear pin, so a synchronizer
       built from them misses a short reset pulse.
     - high
     - Reset synchronizers are non-scan flip-flops with an asynchronous
       clear, off the chains and bypassed in test mode. The bridge reset
       protocol of R17 replaces the shared clear.
     - Top bench runs ``core_reset`` and ``apb_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after release); sign-off
       ``crossings`` and ``structure`` on the placed top (run 4), with the
       bridge's synchronizers, qualified data and resets listed.
   * - R4
     - Registers behind a closed clock gate saw no edge during a synchronous
       reset, so a finisher row held under ``me_ready`` low survived a core
       reset and left first after restart.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and
       ``sp_ready`` and ``me_valid`` are low from the first ``clk`` edge
       after ``rst_n`` is asserted until the units leave reset.
     - Top bench run ``core_reset`` with ``me_ready`` low and rows held;
       four-state reset simulation in Icarus (``scripts/reset_sim.sh``, in
       CI).
   * - R5
     - A 30 um center column at 58% holds 1,844 um2, but the top's storage
       alone is about 2,400 um2 of scan flip-flops.
     - high
     - Outlines are estimated with flip-flops at scan-flop area and set again
       from the first synthesis.
     - Synthesis and placement runs ``attn_tile_synth_2``,
       ``attn_tile_place_3`` (tile at 58.8%, no overflow) and
       ``isiro_attn_synth_3``. The top's cells are far above the plan, and its
       column was widened to hold them at 58%; run ``isiro_attn_place_8``
       places them at 60.1% without overflow, with no logic outside the
       column. The top's size stays open.
   * - R6
     - A 3 um south band had 108 M4 and M6 tracks, fewer than the west-edge
       pins and the nets that run to the column.
     - high
     - A band of 30 rows (8.1 um), sized by track count, with the west-edge
       pins inside it on every other track.
     - Global routes of runs ``isiro_attn_place_4`` and 8
       (``isiro_attn_route_2``): no overflow in the band or anywhere else;
       floorplan check of pin sides. Detailed routing of runs 8, 9 and 10
       ends without violations, and sign-off's routing, DRC and LVS checks
       pass on each (``isiro_attn_final_8``, ``isiro_attn_final_9``,
       ``isiro_attn_final_10``).
   * - R7
     - A score register loaded after 16 stages is overwritten by the next
       key's score in the cycle of value slice 7 when keys run back to back.
     - medium
     - Exactly 17 stages from the last-slice register to the score register,
       which changes in the cycle of value slice 0.
     - Tile bench run ``tile_b2b``: back-to-back keys, every accumulator
       compared with the model.
   * - R8
     - Count, total length and start could be written while busy, and
       decreasing offsets gave a sequence of 65,486 tokens that hangs the
       unit. A 16-bit total length wrapped 65,536 to 0.
     - medium
     - Configuration writes are rejected while busy, the configuration is
       checked at start with an error bit, an abort bit ends a batch, and a
       batch holds at most 65,535 tokens.
     - Top bench run ``regs``: bad tables, writes while busy, abort in
       mid-batch.
   * - R9
     - Exponent extremes were undefined: a sum of 2^133 wrapped in an 8-bit
       exponent, and a score of exactly 8.0 wrapped to -8 in the SiLU
       converter.
     - medium
     - 10-bit signed internal exponents, overflow to infinity with a sticky
       bit, a saturating SiLU converter that passes x of 8 or more, and
       defined infinities and NaN.
     - Tile bench run ``tile_numerics`` and top bench run ``numerics``.
   * - R10
     - With tile i holding token i, the east chain's first query was the
       ninth row, so the east half finished loading near cycle 90.
     - low
     - Token 16g+2i goes to west tile 7-i and token 16g+2i+1 to east tile
       8+i.
     - Top bench runs compare every row in token order.
   * - R11
     - The APB-domain flip-flops had no test clock in shift, so a chain hop
       between the two domains could not be timed.
     - medium
     - Each domain shifts on its own clock pin and no chain crosses domains.
     - ``scripts/scan_sim.py`` shifts every chain of both levels, and fails on
       a cut chain; shift-mode timing of the routed tile in ``signoff``
       (``attn_tile_route_1``). The same script shifts all 16 chains of the
       repaired and rerouted top, whose tiles are all clocked (SCAN PASS).
       Shift timing of that top (``isiro_attn_final_12``): setup met at every
       corner (+33.0 ps at SS), hold met at every corner (+15.1 ps at SS,
       +4.3 ps at FF).
   * - R12
     - A 50 x 106 um tile is 392.6 rows and 925.9 sites, and its mirrored
       pins land off the M5 and M7 tracks.
     - low
     - Widths in multiples of 1.728 um and heights in whole rows.
     - ``scripts/check_floorplan.py`` on the placed tile in CI (width on the
       1.728 um pitch, whole rows, pins on their tracks and partners at equal
       heights).
   * - R13
     - With items after their key and two key rows, the last gate row of
       group n-1 arrives after the last key of group n, which waits for every
       drain read of group n-1, so a 32-key group loses cycles at its end.
     - high
     - Interleaved items are placed ahead of their key, and the top holds
       three key rows and six value rows, so the stream runs two key periods
       ahead.
     - Top bench run ``workload`` (figure and cycles).
   * - R14
     - A short group overwrote drain registers that the finisher was still
       reading: a 1-token sequence after a 16-token one finishes its row 8
       cycles after the previous group.
     - high
     - The last key of a group starts only when every drain read of the
       previous group has been issued.
     - Top bench run ``edges`` (lengths 16 then 1) and ``stalls`` (long
       ``me_ready`` gaps).
   * - R15
     - Mean of squares minus squared mean loses all precision in FP32: a row
       alternating 10000 and 10001 gave a zero variance and outputs near
       ±158.
     - high
     - Centered statistics per beat, merged pairwise, so the variance is never
       negative.
     - ``model/check_finisher.py`` against a double-precision layer norm;
       top bench runs compare with the model.
   * - R16
     - Abort left both streams undefined: a half-sent output row, and beats
       of the aborted batch decoded as the next batch.
     - medium
     - Abort completes a row already begun on ``me_``, drops the input
       buffers and takes no further beat, and software withdraws the rest of
       the batch before the next start.
     - Top bench runs ``regs`` (abort with a row half sent and ``me_ready``
       low), ``abort`` (aborts at eight points of a batch and during the
       configuration check) and ``regs`` with the ``numerics`` case (an abort
       after the last unit was decoded, then a new start).
   * - R17
     - A core reset shorter than an ``apb_clk`` period let a pending APB write
       take effect after the reset, while one domain's reset reached the other
       asynchronously.
     - high
     - Each ``reset_sync`` is cleared by its own pin only. The other domain's
       reset state crosses through ``sync_2ff``, and a core reset flag is held
       until the APB side has answered it, so no request raised before a core
       reset takes effect after it.
     - Top bench run ``core_reset`` (pulses shorter than one ``apb_clk``
       period, with a write pending).
