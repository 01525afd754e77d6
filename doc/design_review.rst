==========================
Shingle-GEMM design review
==========================

The plan was reviewed before any design work by reviewers who were given only
the requirements and the plan. They worked concrete cases through it and
reported each fault with the case that shows it. Every finding below was
accepted, the specification carries its fix, and each finding has a test or a
run that covers it. Bench runs are selected with ``+test=NAME`` in
``tb/tb_shingle_gemm.sv``. The SRAM wrapper assertions and the assertions at
the top are on in every bench run.

The bench runs were made with ``signoff run signoff/shingle_gemm.toml --only
design,bench`` on commit d1adce7, and all 12 passed. DR-15 to DR-18 came from a
second reading of the plan against the requirements. Their runs were made with
``--only lock,design,bench,coverage,mutants`` at both levels on the RTL of
commit 83e0337 and the bench of commit 92324c8, where all 12 runs passed. A run marked passed is one
of them. The layout findings DR-10 to DR-13 name the runs of commit 725e865
and what is still open. The cases of DR-01 to DR-04 are restated for
LANES = 3, and the other findings keep the figures of the reviewed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-01
     - The first-chunk prefetch could read a batch whose last words were
       still in the write path. With K = 8, tile 7's last three words arrive
       in the three cycles before the first beat, and the prefetch reads
       address l on the edge that writes word l + 1, so rows 21 to 23 are
       wrong or a single-port macro is read and written together.
     - high
     - A batch is complete only once its last write has landed in every tile,
       and only then is the prefetch sent. A buffer is freed only after its
       last read in every tile.
     - ``small_n`` (batches of K = 8 and K = 16 arriving just in time) and
       ``batches``, with the SRAM wrapper assertions, passed
   * - DR-02
     - A tile with every lane disabled never pulsed ``bank_ready``, because
       the write-back sat in the gated lanes. Rows 0 to 20 enabled (T7 off)
       hangs with no results.
     - medium
     - ``bank_ready`` comes from the tile's ungated control pipeline.
     - ``lanes`` (T7 disabled, one lane left in T2, a random mask and every
       lane off), passed
   * - DR-03
     - Batch reuse did not hide the activation load. N = 8, K = 512, R = 2
       loads 1536 words during 1024 cycles of compute, so every batch waits.
     - medium
     - The condition is stated as R × N × KC ≥ 8 × LANES × KC + La, that is
       R × N ≥ 24 with a small margin, and the workload uses N = 64, K = 256,
       R = 1.
     - ``workload`` (FIGURE ``mac_per_lane_cycle`` 8.0) and ``batches``
       (N = 8, KC = 16, R = 2, below the bound, batch interval checked
       against the load time plus La), passed
   * - DR-04
     - The drain did not hide at KC = 8, where a pass lasts as long as the
       drain of eight cycles per column, because the write-back and
       ``bank_ready`` latency were left out. N = 8, K = 64 loses 23 cycles in
       every 64-cycle pass.
     - medium
     - The condition is stated as N × KC ≥ 8 × N + Ld.
     - ``workload``, and ``drain`` (N = 8 with KC = 10 below the bound and
       KC = 11 just above it, pass intervals checked), passed
   * - DR-05
     - Eight drain credits could not cover a request-to-free round trip of
       eight cycles or more, so the drain ran at 0.8 beats per cycle.
     - medium
     - Credits count beats and cover the counted round trip of 17 cycles, with
       16 skid entries and the output register.
     - every run with ``res_ready`` high (each column of results starts eight
       cycles after the one before) and ``stalls`` (random ``res_ready``),
       passed
   * - DR-06
     - A synchronous reset never reached flops behind a closed clock gate.
       A core reset with the FIFO full and ``res_ready`` low left the read
       pointer and skid valid bits stale, so ``res_valid`` stayed high in
       reset and the next job read stale weights.
     - high
     - Every gate is forced open during its domain's reset, pointers, counters
       and valid bits are reset, and resets are held for 16 cycles.
     - ``core_reset`` (reset with the FIFO full and ``res_ready`` low, then a
       new job), passed. ``make reset-xcheck`` (Icarus, four-state) finds no
       control output unknown after reset, and fails on a copy whose
       ``res_valid`` lost its reset
   * - DR-07
     - A start request survived a reset of clk_core alone. A core reset inside
       the start handshake, or a start written just after the core entered
       reset, made the aborted job run after the reset.
     - high
     - The core takes a request only after it has seen it low. Its in-reset
       status is held for three clk_reg periods, the register block drops a
       pending start and sets ABORTED, and a start is acknowledged only after
       the core's acknowledge.
     - ``core_reset`` (reset inside the start handshake, a start written in
       the first cycles of a core reset, and part ``reset_status``: STATUS
       read through a 320-cycle reset and for three clk_reg periods after
       it), passed
   * - DR-08
     - Activation words were steered with a stale shape. After a core reset
       ``act_ready`` rose before the next job's configuration arrived, so a
       KC = 64 batch was steered as KC = 1.
     - high
     - ``act_ready`` is high only while a held job still expects batches. The
       core holds a running and a queued job, so the next job's batches can
       load early.
     - ``queued`` (activation stream ready before the start, and a queued job
       of another shape), passed
   * - DR-09
     - Status counters crossed bit by bit. Clearing the pass count from Gray
       0111 to 0000 could be read as 0100 with BUSY low, which looks like a
       finished job that never ran.
     - medium
     - STATUS crosses as one held word behind its own handshake, with a count
       of accepted starts that keeps BUSY high until the word shows the new
       job, and a read after a clk_reg reset waits for a refreshed word.
     - ``reg_reset`` (STATUS polled across job starts, job ends and a clk_reg
       reset), passed
   * - DR-10
     - Scan hops between tiles had no lock-up latch and no room for hold
       cells. At SS the derates over about 400 ps of unshared clock tree need
       more than 80 ps of data delay, against about 67 ps of SDFH
       clock-to-output.
     - medium
     - Each tile chain ends in a lock-up latch before ``scan_out``.
     - ``make scan-shift`` passed on the routed tile (eight chains of 575
       and 576 stages) and on the top's stitched trial database (nine
       chains); the tile's sign-off met shift hold at every corner. Flat
       shift-mode hold over both levels waits for a routed top
   * - DR-11
     - The south corridor could not carry eight separate 128-bit drain
       returns. About 615 nets met about 527 routable tracks over T3.
     - high
     - The returns share one registered OR chain, 96 bits wide, and the
       register port no longer crosses a corridor, which leaves about 130
       nets.
     - top global route per corridor (runs/shingle_gemm_route.rst): the
       south corridor carries 115 to 190 nets over 652 tracks with no
       overflow; the north corridor overflows over T1 and T2, which stays
       open. Channel widths of 11.84 and 11.38 um pass the floorplan check
   * - DR-12
     - Aging derates on the unshared tile tree used most of the 100 ps skew.
       A 300 ps tile tree and a 160 ps top branch give 0.18 × 460 = 83 ps.
     - medium
     - The tile's insertion delay is held near 150 ps, corridor stages are
       clocked from their tiles' branch, and skew is measured in two ways.
     - ``make flat-timing`` written and seen to run on placement-level
       stand-ins, where both measures missed by four to five times with
       the trial top tree; it waits for the sign-off netlists and SPEF of
       a routed top. The tile's insertion delay is about 299 ps, not 150
   * - DR-13
     - Bumps used as single feed points at 40 µm pitch could not hold 1.4%
       of drop. Scaled from the kit's figures, a tile at 3.2 W/mm² reads
       3.5%.
     - high
     - Pads at 30 µm pitch or finer for each rail, fed at points under each
       pad's footprint, and a split of 0.5% in the tile and 1.5% at the top.
     - ``signoff`` ir on the routed tile with 240 feed points a rail where
       the top's M7 straps cross its M6 pins: 2.32% on VDD against 0.5%,
       open (denser straps over the memories); the top waits for routing
   * - DR-14
     - A 45 µm top region between T3 and T4 broke the 12 µm channel limit,
       and the FIFO stacks did not fit its north half.
     - medium
     - The top region is at the west end. Every gap between tiles is 4 µm and
       each corridor 12 µm, and the broadcast reaches the far tiles through a
       delay-matched tree that lands on edge 5.
     - an RTL assertion at the top that every tile samples a beat on the same
       edge, passed. The floorplan check reads channels of 11.84 and
       11.38 um, and the top placed with +96 ps at SS with the broadcast
       paths outside the worst ten (runs/shingle_gemm_place.rst)
   * - DR-15
     - A queued job's lane enables and formats could reach the tiles while the
       job before it still computed or drained. With job 1 at N = 64 on every
       row and a queued job 2 that disables row 12, row 12 of job 1 would
       drain as +0.0, or job 2 would run with job 1's enables and formats.
     - high
     - Already in the design. Jobs never overlap, and a job's settings go to
       the tiles only once the last result beat of the job before it has been
       accepted. The specification now states this, and the case is tested.
     - ``queued`` (part ``queued_config``: three queued jobs that differ in
       lane enables, whole-tile enables and both formats), passed. With the
       running job taking its enables from the latest start, ``queued`` and
       ``lanes`` fail.
   * - DR-16
     - After a short core reset the core could run a job that STATUS reports
       as aborted. The register block raised a start just before it saw the
       reset, the core left reset, saw the request low through its
       synchronizer, took the start, and the register block then dropped it
       and set ABORTED, so a repeated start ran the job twice.
     - high
     - The core ignores the request until its stretched in-reset status has
       ended, and only then looks for it low. The start answer is held through
       a core reset, and the status word is frozen while the core is in reset.
     - ``core_reset`` (part ``start_race``: the START swept across a 16-cycle
       core reset in clk_core steps), passed. On commit c4bcb57 it failed at
       an offset of -18 cycles ("ABORTED is set, yet 48 activation words were
       taken"), and it fails on a copy without the in-reset term.
   * - DR-17
     - A START dropped by a core reset, or written while the core was held in
       reset, might never get ``reg_ack``, because the plan acknowledged a
       START only after the core did.
     - medium
     - Already in the design. Such a START is acknowledged once the register
       block sees the core reset, with ABORTED set and no job run. The
       interface gives the bound of 16 clk_reg edges.
     - ``core_reset`` (part ``start_abort``: both orders), passed
   * - DR-18
     - A third START had no defined outcome. Waiting for a free place blocked
       the register port, STATUS included, for up to a millisecond, and a
       clk_reg reset in that wait could let the core take a job with reset or
       changing configuration.
     - medium
     - A START that finds both places taken is acknowledged at once, starts
       nothing and sets STATUS.REJECTED. The core answers every request at
       once, the configuration is copied only as the request rises, and after
       a clk_reg reset the register block uses the second status word, not
       the first.
     - ``queued`` (part ``third_start``) and ``reg_reset`` (the clk_reg reset
       swept across a START), passed. On commit 028e18a the reset sweep left
       BUSY stuck after a job taken across the reset.
