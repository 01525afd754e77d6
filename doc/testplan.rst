=======================
Shingle-GEMM test plan
=======================

Testbench
=========

The testbench ``tb/tb_shingle_gemm.sv`` drives ``shingle_gemm`` at its ports
and judges it from its ports alone. It reads no internal signal, calls no DPI
and writes no file. The eight tiles are tested where they stand, so the
hardened tile ``gemm_tile`` has no bench of its own and its design file lists
the same runs. Expected results come from the reference model
(``model/gemm.py``) through the generated cases in ``tests/cases``. The SRAM
wrapper assertions (no read and write of one address in one cycle) and the
assertions at the top (every tile samples the same broadcast and drain request
on the same edge) are on in every run.

A run is selected with ``+test=NAME``, and a few runs take ``+seed=N`` for the
random stalls or ``+case=NAME`` for another case. The sign-off command adds
``+period_ns`` with the clk_core period (1.25 ns). clk_reg runs at 10 ns,
exactly eight clk_core periods, except in the ``stalls`` runs. There each
clk_reg period is drawn between 9.5 and 10 ns, so that the two clocks drift
through every phase relation and a crossing does not always take the same
number of edges. A faster clk_reg keeps every margin that the design counts
in clk_core cycles against clk_reg periods. Inputs change a quarter period
after a rising edge of their clock, and outputs are read a quarter period
before one, so no sample races a clock edge.

A run passes when its last line is ``BENCH PASS``. Errors are counted and a run
goes on after an error, so that one report shows every failing check. It
prints at most eight result mismatches and stops once 40 errors have been
counted. At the end a run with any error prints ``BENCH FAIL`` with
the count. The covering test of each design review finding is named in
``doc/design_review.rst``.

Starting jobs
=============

The bench starts jobs the way software must. It writes SHAPE, PASSES and
LANE_EN, writes START and then reads STATUS. A START that finds both job places
taken is refused (REJECTED), so the bench writes 1 to STATUS bit 3 and repeats
the START once the result port shows that the running job has ended. A START
that is refused while fewer than two jobs are held is an error, and so is a
START that is taken while two jobs still have result beats to come. The
weight and activation streams offer each job's data in START order from the
moment the job is planned, which is before its START.

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bound
   * - Every result beat equals the model's, in job and pass order, with the
       jobs in the order of their START writes.
     - bit-exact
   * - ``res_data`` holds while ``res_valid`` is high and ``res_ready`` low,
       and is never unknown while ``res_valid`` is high.
     - every cycle
   * - ``wt_ready``, ``act_ready``, ``res_valid`` and ``reg_ack`` are never
       unknown once the first reset has taken hold.
     - every cycle
   * - ``wt_ready``, ``act_ready`` and ``res_valid`` are low during a core
       reset, and ``wt_ready`` is high again after it.
     - low from the third clk_core edge after ``rst_core_n`` falls until two
       edges after it rises, ``wt_ready`` high by the eighth edge after it rises
   * - An activation word is taken only while a held job still expects one,
       and ``act_ready`` is low otherwise.
     - the sum of the batches of the started jobs
   * - With ``res_ready`` high, each column's first result beat follows the
       previous column's after the drain time of one column.
     - exactly 8 cycles
   * - ``reg_ack`` never lasts two cycles, never comes without ``reg_req`` and
       never comes during a clk_reg reset, and the read data is known.
     - every clk_reg cycle
   * - Every access other than START, and other than the first STATUS read
       after a clk_reg reset, is acknowledged at once.
     - by the second clk_reg edge
   * - Every START is acknowledged, whether it is taken, refused or dropped,
       except a START cut by a clk_reg reset or written before the first
       STATUS read after one.
     - by the 16th clk_reg edge after it is first sampled
   * - STATUS never shows unused bits, CORE_RESET or ABORTED unless a core
       reset caused them, or REJECTED unless a START found both places taken.
     - every STATUS read
   * - STATUS shows BUSY while a job has result beats to come, drops BUSY
       after the last one, and then holds the job's P in PASSES_DONE.
     - BUSY low within 120 ns after the last beat
   * - PASSES_DONE never falls within a job, never counts a pass whose last
       beat has not left, and counts every pass whose last beat left earlier
       than the bound.
     - 120 ns
   * - The register map, tested at the start of every run. SHAPE, PASSES and
       LANE_EN read their reset values and read back only their fields, START
       reads 0, unmapped addresses read 0 and ignore writes, a START with bit
       0 clear and a STATUS write with bit 2 clear do nothing.
     - exact values

A run ends with a watchdog failure after 20,000 clk_core cycles with no stream
transfer while a job is due, 4,000 clk_reg cycles on one register access,
2,000 STATUS reads while polling, or 500 µs of simulated time.

Pass rate
---------

The pass rate is checked in every run except the ``stalls`` runs and the
parts ``third_start``, ``job_end``, ``start_abort``, ``start_race`` and
``reg_race``. Every job of two or more passes with N ≥ 8 is then timed by the
first result beat of each pass. The bounds follow from the
conditions in the specification, with La = 25 and Ld = 23.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Job
     - Interval between passes
   * - N × KC ≥ 8 × N + Ld, and R × N × KC ≥ 24 × KC + La or one batch
     - exactly N × KC cycles
   * - N × KC below 8 × N + Ld, batch condition met
     - from the larger of N × KC and 8 × N to 8 × N + Ld
   * - R × N below 24, started into an idle core, with a drain that keeps
       up with the load
     - 24 × KC to 24 × KC + La between the first passes of consecutive
       batches, and N × KC within a batch when the drain condition holds

The workload run prints FIGURE ``mac_per_lane_cycle``, 8 × N × KC over the
mean interval after the first pass, and fails unless it is 8.0 (within
0.0005). Every run prints FIGURE ``cycles``, its length in clk_core cycles.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Run
     - Stimulus
     - Checks
     - Bounds
   * - ``+test=workload``
     - Case ``workload`` (N = 64, KC = 32, R = 1, four passes), all streams
       at full rate.
     - Results, and the pass rate with no stall.
     - passes 2,048 cycles apart, ``mac_per_lane_cycle`` 8.0
   * - ``+test=formats``
     - Case ``formats``, twelve jobs over every pair of formats, started one
       after another.
     - Results with signed zeros, subnormals, largest normals, NaN,
       infinities, inf × 0 and cancellation.
     - bit-exact
   * - ``+test=small_n``
     - Case ``small_n``, N from 1 to 7 with K = 8 and K = 16, batches that
       arrive just in time.
     - Results under the spacing rule, with the prefetch meeting the last
       writes of a batch. The case must hold a job with N below 8.
     - bit-exact
   * - ``+test=stalls +seed=1``
     - Case ``batches`` with random stalls on all three streams and a
       drifting clk_reg.
     - Results and every protocol check. The pass rate is not checked.
     - stalls on 30% of weight and activation cycles and 35% of
       ``res_ready`` cycles, and on each stream a stop of 16 to 303 cycles
       with a chance of 1 in 512 per cycle
   * - ``+test=batches``
     - Case ``batches``, batch reuse with P not a multiple of R and R × N
       below, at and above 24.
     - Results, and the batch interval of the first job, which must be
       checked against the load time.
     - 384 to 409 cycles (KC = 16)
   * - ``+test=drain``
     - Case ``drain_bound``, N = 8 with KC = 10 and KC = 11.
     - Results, and the pass interval on both sides of the drain bound. Both
       jobs must be checked.
     - 80 to 87 cycles at KC = 10, exactly 88 at KC = 11
   * - ``+test=lanes``
     - Case ``lanes``, with tile 7 off, one lane left in tile 2, a random mask
       and every lane off.
     - Results with +0.0 in every disabled row, and no hang with a whole
       tile off.
     - bit-exact
   * - ``+test=queued``
     - Five parts in turn (see below): the case ``queued``, the case
       ``queued_config``, a third START into a full core, one batch per pass
       into buffers released just before, and result beats held at the port.
     - Queued jobs of another shape, formats and lane enables, the refused
       START and REJECTED, the batch that each pass uses, and the end of a
       pass and a job at the accepted beat.
     - as in the parts
   * - ``+test=core_reset``
     - Four parts in turn: core resets in mid-traffic and inside the start
       handshake, starts dropped by a core reset, STATUS and the registers
       through a long reset of an idle core, and a core reset swept across a
       START.
     - ABORTED, the dropped jobs, STATUS in and after the reset, and the
       handshake bounds.
     - as in the parts
   * - ``+test=reg_reset``
     - Two parts in turn: a clk_reg reset in mid-traffic, and a clk_reg reset
       swept across a START.
     - Register defaults, jobs that run on, and a START that runs once or not
       at all.
     - as in the parts
   * - ``+test=largest``
     - Case ``largest``, N = 128 and KC = 85 (K = 680), E5M2 weights.
     - Results. The case must hold the largest shape.
     - bit-exact
   * - ``+test=stalls +seed=2 +case=queued``
     - Case ``queued``, both jobs started one after another, with the random
       stalls and the drifting clk_reg of ``stalls``.
     - Results and every protocol check across a job change under stalls.
     - as ``stalls``

Parts of the queue and reset runs
---------------------------------

Three runs hold more than one part. A part ends only once every result it
expects has left and STATUS reads idle, and the next part then starts from an
idle core. Every part runs whatever happened in the one before, and the run
fails if any part had an error. Each part prints its own error count, and
``BENCH FAIL`` names the parts that failed. The parts ``buffer_reuse`` and
``job_end`` also run alone with ``+test=buffer_reuse`` and ``+test=job_end``,
which read only their own case.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Run
     - Part
     - Stimulus
     - Checks
   * - ``queued``
     - ``queued``
     - Jobs 0, 1 and 0 again of the case ``queued``, each started while the
       one before is held, with the activation stream offered before the
       first START. A START that finds two jobs held is refused and
       repeated.
     - Each START finds the core busy, so each job is queued. Results with
       each job's own shape, formats and lane enables, the pass rate, and the
       number of result beats.
   * - ``queued``
     - ``queued_config``
     - Three jobs with N = 64 of the case ``queued_config``, each queued
       behind the one before, with refused STARTs repeated.
     - As the part before. The second job has row 12 off and E5M2 weights,
       the third has tile 7 off and E5M2 activations, and every job must
       match the model with its own settings.
   * - ``queued``
     - ``third_start``
     - Jobs 0 and 1 of ``queued`` held with ``res_ready`` low, then a third
       START. Then ``res_ready`` is released.
     - The third START is acknowledged within the START bound, STATUS reads
       BUSY and REJECTED, only the two jobs' results and activation words
       pass, REJECTED survives a write of 1 to bit 2 and clears with a write
       of 1 to bit 3, and the repeated START runs.
   * - ``queued``
     - ``buffer_reuse``
     - Case ``buffer_reuse``, with R = 1 in every job and every stream at
       full rate. Job 0 (N = 16, KC = 1, P = 3) is started into an idle core.
       Jobs 1 to 3 (N = 8, 7 and 9) are then each queued behind the one
       before.
     - Pass p computes from batch p, although its buffer was released by the
       pass before last only a few cycles earlier, so its prefetch must wait
       until the new batch is complete in every tile (specification, Streams
       and Activation buffers and prefetch; interface document, Requests that
       meet). The results are compared with the model, so the check does not
       rest on the SRAM wrapper assertion and also holds on a netlist. Each
       queued job must find the core busy.
   * - ``queued``
     - ``job_end``
     - Case ``job_end``. Job 0 (N = 16, KC = 2, P = 2) runs alone with
       ``res_ready`` held low from the cycle in which its last beat is the
       only one not accepted. It then runs twice more, held one and then two
       beats short of its end, and each time a core reset of 16 and then 40
       cycles follows 720 cycles later. Last, job 1 is queued behind job 0,
       the last beat of job 0 is held and job 0 is started a third time.
       Every STATUS read waits 18 clk_reg periods once the beats are held.
       ``res_ready`` is then released, and the refused START is repeated
       once job 0 has ended.
     - With the beat held STATUS reads exactly 00010001 (BUSY and
       PASSES_DONE = 1), and 00020000 once the beat has been taken. After
       the core reset STATUS reads exactly ABORTED and no held beat leaves.
       With a job queued STATUS reads 00010001, the START is refused and
       STATUS then reads 00010009, ``act_ready`` stays low and no word of the
       refused job is taken for 64 cycles, and STATUS reads 00020000 once
       the three jobs have ended (interface document, START, STATUS and
       STATUS fields).
   * - ``core_reset``
     - ``core_reset``
     - Job of ``resets_a`` with ``res_ready`` low until the weight FIFO is
       full, then a core reset. The streams offer ``resets_b`` in the first
       cycle after the reset. Then a core reset of 40 cycles inside a START
       handshake, and a START written once a 16-cycle core reset has taken
       hold.
     - STATUS reads CORE_RESET during the reset, SHAPE survives it, STATUS
       reads exactly ABORTED once out of reset and 0 after clearing, and the
       dropped jobs never run. ``resets_b`` then runs from a clean state.
   * - ``core_reset``
     - ``start_abort``
     - Job 0 of ``formats``. A 16-cycle core reset falls 0, 8 and 16
       clk_core cycles after a START is first sampled. A START is written
       while the core is held in reset, once STATUS shows CORE_RESET. A core
       reset of the idle core at each of the eight clk_core phases of a
       clk_reg period, each after a job.
     - The waiting START is acknowledged by the 20th clk_reg edge after
       ``rst_core_n`` falls, STATUS reads exactly CORE_RESET in the reset and
       exactly ABORTED after it, and no activation word or result follows
       for 64 cycles. A later START runs one job, and a reset that drops
       nothing leaves STATUS at 0.
   * - ``core_reset``
     - ``reset_status``
     - Job 0 of ``formats`` running and ``resets_b`` queued behind held
       results, and a third START, so that the idle core then shows REJECTED
       and PASSES_DONE = 3. SHAPE, PASSES and LANE_EN are written, and the
       core is reset for 320 clk_core cycles. STATUS is read without a break
       from the fall of ``rst_core_n`` until three reads after CORE_RESET
       has cleared, and halfway through the reset the other registers are
       read and SHAPE is written. Job 0 is then started.
     - Every STATUS read in the reset, and up to three clk_reg periods after
       ``rst_core_n`` rises, is exactly CORE_RESET and REJECTED. Only before
       the first such read, and no later than 17 clk_reg edges after the
       fall, may it return the word from before the reset. The first read
       without CORE_RESET is exactly REJECTED, and no later read shows
       CORE_RESET. ABORTED stays clear, the registers keep their values and
       take the write, and the job after the reset runs.
   * - ``core_reset``
     - ``start_race``
     - Job 0 of ``formats``. A 16-cycle core reset is moved across one START
       in steps of one clk_core cycle, from 104 cycles before the clk_reg
       edge that first samples the START until the START has been
       acknowledged before the reset at eight offsets in a row (at most 136
       cycles after). Results are held back until STATUS has been read, and
       two copies of the job are offered after each reset.
     - REJECTED stays clear. With ABORTED set, no activation word is taken
       after the reset and the repeated START runs one job. With ABORTED
       clear, exactly one job runs, and a START sampled before the reset must
       not run without ABORTED. The first eight offsets must run normally.
       The second copy is never taken.
   * - ``reg_reset``
     - ``reg_reset``
     - Job of ``resets_a`` running, SHAPE, PASSES and LANE_EN rewritten
       during it, STATUS polled, then a clk_reg reset once the second pass
       leaves, with a SHAPE read held from inside the reset into its first
       cycle after. Then ``resets_b`` is started.
     - The held read returns 0, PASSES and LANE_EN read their reset values,
       the running job ends with its own settings, STATUS polled across the
       reset stays consistent, and both jobs' results arrive.
   * - ``reg_reset``
     - ``reg_race``
     - Job 1 of ``queued``. A 16-cycle clk_reg reset is moved across a START
       from 3 clk_reg cycles before to 17 cycles after the edge that first
       samples it. The requester drops its access once the reset has taken
       hold.
     - The first STATUS read after the reset shows only BUSY and
       PASSES_DONE. An acknowledged START always runs, a job that STATUS
       does not show takes no activation word, and a job that runs matches
       the model with the settings written before the START. Both outcomes
       must be seen.

Cases
=====

The cases are generated by ``model/gen_cases.py`` from the reference model
with fixed seeds (``make cases``), and each is a folder of ``$readmemh`` files
whose format and job shapes are given in ``tests/cases/README.rst``. A run may
read several cases, whose streams then follow one another. The bench holds at
most 16 jobs, 16,384 weight beats, 8,192 activation words and 8,192 result
beats, and fails a case that does not fit or whose counts disagree with its
jobs.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Content
     - Read by
   * - ``workload``
     - one job, N = 64, KC = 32, P = 4, R = 1
     - ``workload``
   * - ``formats``
     - twelve one-pass jobs with N = 8 or 16 over every format pair and the
       special values
     - ``formats``, ``core_reset`` (job 0)
   * - ``small_n``
     - fourteen jobs with N from 1 to 7
     - ``small_n``
   * - ``batches``
     - five jobs of batch reuse, the first below the batch bound
     - ``batches``, ``stalls +seed=1``
   * - ``drain_bound``
     - two jobs with N = 8 around the drain bound
     - ``drain``
   * - ``lanes``
     - four jobs with lane masks
     - ``lanes``
   * - ``queued``
     - two jobs of different shapes, formats and lane enables
     - ``queued``, ``reg_reset`` (job 1), ``stalls +seed=2``
   * - ``queued_config``
     - three jobs with N = 64 and settings of their own
     - ``queued``
   * - ``buffer_reuse``
     - four jobs with one batch per pass, N = 16 and KC = 1 first, then
       N = 8, 7 and 9
     - ``queued``, ``buffer_reuse``
   * - ``job_end``
     - a two-pass job with N = 16 and KC = 2, and a one-pass job to queue
       behind it
     - ``queued``, ``job_end``
   * - ``largest``
     - one job, N = 128, KC = 85
     - ``largest``
   * - ``resets_a``
     - one job cut by a core reset or run across a clk_reg reset
     - ``core_reset``, ``reg_reset``
   * - ``resets_b``
     - one job fed alone after the reset
     - ``core_reset``, ``reg_reset``

Results
=======

All twelve runs pass on the RTL of commit 5945c7f with Verilator 5.046. The
sweep offsets are counted from the clk_reg edge that first samples the START,
in clk_core cycles for the core reset and in clk_reg cycles for the clk_reg
reset. In the part ``reset_status`` STATUS first reads CORE_RESET 5 clk_reg
edges after ``rst_core_n`` falls, and reads without it 9 edges after
``rst_core_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Simulated time
     - Sweep outcomes
   * - ``workload``
     - 13 µs
     -
   * - ``formats``
     - 4 µs
     -
   * - ``small_n``
     - 4 µs
     -
   * - ``stalls +seed=1``
     - 7 µs
     -
   * - ``batches``
     - 6 µs
     -
   * - ``drain``
     - 3 µs
     -
   * - ``lanes``
     - 2 µs
     -
   * - ``queued``
     - 23 µs
     -
   * - ``core_reset``
     - 95 µs
     - Runs normally at −104 to −59 cycles, START cut and ABORTED at −58 to
       31, job taken and then ABORTED at 32 to 39.
   * - ``reg_reset``
     - 26 µs
     - No job at −3, START cut but the job runs once at −2 to 0, START
       acknowledged and the job runs once at 1 to 17.
   * - ``largest``
     - 19 µs
     -
   * - ``stalls +seed=2 +case=queued``
     - 3 µs
     -

Sign-off
--------

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` passes at
both levels. Each level counts the RTL of its own design file, so the tile's
figures cover ``gemm_tile`` alone. The top's figures below come from such a
run on the RTL and bench of commit 5945c7f (``--out
build/signoff/early_top_sources``), and the tile's from its sign-off in the
``make signoff`` run started at commit 71e16c5, on the same RTL and bench.
The survivors are those of the earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``shingle_gemm``
     - ``gemm_tile``
   * - bench
     - 12 runs passed
     - 12 runs passed, every tile placement tested
   * - coverage, lines
     - 851 of 851
     - 292 of 292
   * - coverage, branches
     - 373 of 373
     - 127 of 127
   * - mutants, all
     - 28 of 30 caught
     - 29 of 30 caught
   * - mutants, control
     - 20 of 20 caught
     - 19 of 20 caught

Surviving mutants
-----------------

The two levels report four survivors, which are three mutants, because the
bank clock-gate enable of the tile is drawn at both levels. None changes a
port of the block within the interface's rules, as shown below, so none can
be caught by a bench run. The part ``reset_status`` does not change them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Mutant
     - Survivor
     - Shown by
   * - The bank clock-gate enable in ``gemm_tile_control`` is held open:
       ``pair_enabled`` stuck at 1 in tile 1, bank 1 (lanes disabled), or
       ``pair_enabled & adder_busy`` stuck at 1 (open in every cycle).
     - ``shingle_gemm`` 12, ``gemm_tile`` 6
     - argument below
   * - The registered read enable of the set-1 macro of bank 1
       (``read_q`` in ``gemm_sram_tp128x64``) is 1 in every cycle out of
       reset.
     - ``gemm_tile`` 91
     - argument below
   * - The last south corridor stage, before tiles 6 and 7, never clears its
       control bits (``rst_out`` of ``gen_south_second[3]`` stuck at 0).
     - ``shingle_gemm`` 24
     - formal proof, ``tests/formal/south_corridor_reset.sby``

The first two arguments rest on a rule of the specification (Compute): a job's
lane enables reach the tiles only after every beat and every drain of the job
before it has ended, so a tile's lane enables are constant from the first
beat of a pass to the last drain of its columns.

Bank clock gate. The gated clock of a bank drives only the two register stages
of the bank's FP32 adders. Their sum goes only to the write data of the
bank's macros, and a macro is written only while the pair is enabled. With
the pair disabled nothing is written, whatever the adders hold. With the pair
enabled, each write takes the sum formed on the two edges before it, on
which the design's gate is open too, from the same accumulator word and dot
product. The extra edges change only adder registers that no write reads
before they are loaded again, and in shift mode every gate is open anyway. The
mutant costs clock and adder power in idle or disabled banks and nothing else.
The bench and sign-off's gate-level runs judge the ports alone, so neither can
see it. The power check runs the workload, in which every lane is enabled.

Register file read enable. With the mutant the macro reads the address in
``read_address_q`` on every edge. Its read data is used in two places only:
by the accumulate adder three edges after an accumulate read is requested,
and by the drain port three edges after a drain read is requested. In both
cases the design issues a read to that macro for that cycle from the same
address, so the word is the same. In every other cycle the word is not used,
because chunk 0 adds to +0.0, no drain return is due, or the pair is disabled,
which gives +0.0 at the drain port and no write. An extra read can meet a
write of the same address, whose read data the macro leaves undefined, but
that word is never used either. The difference would show only if the lane
enables changed between a drain request and its return, which the rule above
excludes. Sign-off's own proof takes free inputs, which may change the lane
enables in any cycle, so it cannot prove this mutant equivalent.

South corridor stage. The stage's ``rst_out`` is used only inside the stage,
so the mutant's only effect is that the three control bits (the drain request
to tiles 6 and 7 and their ``bank_ready``) pass through during the stage's
reset. The stage's reset lags the synchronized core reset by two edges. The
drain request has already been cleared by the first stage. In the first
cycles of a reset the two tiles may still send ``bank_ready``, which the first
stage, already in reset, then drops. At the end of a reset the tiles, whose
reset comes through two north corridor stages and their own input register,
are still in reset. The proof builds two copies of the south corridor from
``gemm_corridor_stage`` with the top's wiring, one with ``rst_out`` tied
low, and drives both with the same core reset, drain requests and tile
``bank_ready``. The reset comes from a pin through ``gemm_reset_sync``, low
for at least 16 cycles as the interface requires, and the tiles' reset comes
through two corridor stages and the tile's input register. A tile's
``bank_ready`` is a flop cleared by that reset and free otherwise. Once the
first reset has ended, both copies must agree on ``bank_ready`` to the drain
controller and on the drain request, set and column to every tile.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Task
     - Check
     - Result
   * - ``rule``
     - every later reset of at least 16 cycles, proof by PDR (ABC)
     - proved
   * - ``reach``
     - a second reset can end (cover)
     - reached in 34 steps
   * - ``short``
     - every later reset of at least 2 cycles, BMC over 40 steps, which must
       fail
     - ``bank_ready`` to the drain controller differs at step 24

With later resets of 3 cycles BMC finds the same difference, and with 4 or 5
cycles it finds none in 40 steps. Only a reset far shorter than the interface
allows shows the mutant, so no bench run can. The proof is run from
``tests/formal`` with ``sby -f --prefix ../../build/formal/south_corridor_reset
south_corridor_reset.sby``, and passes when every task meets its expectation.

Faults
------

Each fault below was put into a copy of the RTL, and the bench was built on
the copy and run in full. A fault is caught when a run fails. The other runs
passed.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Fault
     - Failing run
     - Failing part
   * - The start bridge records the request as seen low while its in-reset
       status is still high.
     - ``core_reset``
     - ``start_race``
   * - The start bridge's taken bit, held for the register block, is
       inverted in every cycle.
     - ``stalls +seed=1``, ``stalls +seed=2``
     -
   * - The running job takes its lane enables from the latest request and
       not from the queued slot.
     - ``queued``, ``lanes``
     - ``queued``, ``queued_config``, ``third_start``
   * - A core reset clears REJECTED in the register block
       (``tests/faults/rejected_cleared_by_core_reset.patch``).
     - ``core_reset``
     - ``reset_status``
   * - The status bridge loads its word while its in-reset status is high.
     - none
     -

The fault on REJECTED passes the bench as it stood before the part
``reset_status``, because no other part holds REJECTED across a core reset.
With the part, the run reports ``STATUS reads 00000002 7 clk_reg edges into a
core reset, expected 0000000a`` and 16 more errors. The last fault is not
caught. The register block ignores the status word from the edge at which it
sees the core's in-reset status, and with a core reset of at least 16 cycles
that edge comes no later than the first edge at which the word can change, so
no port shows the difference.

Project checks
==============

The sign-off command runs the bench on the RTL and the netlists, with coverage
and mutants. The project's own checks cover the rest, each as a make target in
``scripts/checks.mk``. Each ``-fault`` target runs its check on a broken copy
or with a wrong setting, and fails unless the check fails.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Check
     - Fault twin
   * - ``model-test``
     - Unit tests of the reference model: FP8 decode, the dot product with its
       alignment window, rounding and special values, the FP32 adder against
       Python floats, register values, stream layout and results of a job, and
       the settings of queued jobs.
     - none
   * - ``reset-xcheck``
     - Four-state simulation of the top in Icarus, in which no control output
       may be unknown after reset.
     - ``reset-xcheck-fault``, a copy whose ``res_valid`` has lost its reset
   * - ``scan-shift``
     - Shift simulation through every scan chain of the final netlist of a
       level (``LEVEL``), with each chain's length and inversion.
     - ``scan-shift-fault``, one flop of chain 0 that takes its
       predecessor's scan input
   * - ``clock-layers``
     - Clock wire by layer on the routed level, with the trunks only on their
       assigned layers.
     - ``clock-layers-fault``, the same database judged against the two
       layers below
   * - ``flat-timing``
     - Setup, hold and the two skew measures over both levels flat, for each
       mode at SS and FF, from the sign-off netlists and SPEF.
       ``flat-timing-placed`` runs it on placed stand-ins.
     - none
   * - ``clock-slew``
     - Transition at every pin of the clock network of a level (``LEVEL``),
       and at the clock port, against the grade's 40 ps on clock nets, in
       both modes at SS, TT and FF, from the sign-off netlist and extraction
       (the top with the tile's views). It stands in for the part of the
       sign-off command's electrical check that passes the SDC's clock-path
       limit unseen.
     - ``clock-slew-fault``, a limit of 15 ps
   * - ``slvt-share``
     - SLVT share of each level and of the whole block, each tile placement
       counted, against 32%.
     - ``slvt-share-fault``, a limit of 10%
   * - ``grade-present``
     - Every mode's SDC reads the long-life grade.
     - ``grade-present-fault``, a functional tile SDC without its grade line
   * - ``check-floorplan``
     - Floorplan, pin, keep-out, scan and routing-layer rules on the placed
       tile.
     - ``check-floorplan-fault``, the set-0 accumulator macro turned to R0
