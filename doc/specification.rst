===========================
Shingle-GEMM specification
===========================

Design
======

Shingle-GEMM is the FP8 matrix engine of the training accelerator. One pass
computes C = A × W for 24 activation rows, a depth K and N output columns.
Operands are FP8, in E4M3 or E5M2, chosen separately for the weights and the
activations, and sums are accumulated in FP32. The activations of a pass
stay in the tiles, while the weights stream in from the shared-memory fabric
and are broadcast to all tiles. The FP32 results leave on a stream to the
vector unit.

The block is built on ASAP7 for 800 MHz at the long-life grade, in two levels.
The tile ``gemm_tile`` is hardened once and placed eight times, and the top
``shingle_gemm`` holds the weight FIFO, the sequencer, the drain and the
register port. Each tile has ``LANES`` lanes, and each lane owns one row of A
and C. ``LANES`` is a constant of ``gemm_pkg`` and is 3, and the sizes in this
document are given for that value. Three lanes keep the tile nearest its cell
target while it still holds four accumulator macros (see
``runs/r01_trial_synthesis.rst``).

.. table:: Sizes

   ========================================  ========  ====================================
   Quantity                                  Symbol    Value
   ========================================  ========  ====================================
   lanes per tile                            LANES     3
   tiles                                               8
   rows per pass                             M         8 × LANES = 24
   columns per pass                          N         1 to 128
   chunks per pass                           KC        1 to floor(256 / LANES) = 85
   depth per pass                            K         8 × KC, up to 680
   passes per job                            P         1 to 256
   passes per activation batch               R         1 to 256
   multiply-accumulates per lane per cycle             8
   weight FIFO                                         512 words of 64 bits
   activation buffers per tile                         2 × 256 words of 64 bits
   accumulator banks per tile                BANKS     ceil(LANES / 2) = 2
   accumulator macros per tile                         2 × BANKS = 4
   SRAM macros                                         52
   result skid buffer                                  16 entries of 128 bits, the
                                                       output register and a two-entry
                                                       port stage
   standard cells (planning estimate)                  24,000 per tile, 12,000 at the top,
                                                       204,000 placed
   ========================================  ========  ====================================

Operation
=========

Terms
-----

.. table:: Units of work

   ======  ======================================================================
   Term    Meaning
   ======  ======================================================================
   beat    one word of the weight stream, the eight weights of one chunk for one
           column, and one cycle of the broadcast
   chunk   eight consecutive values of k (chunk kc holds k = 8kc to 8kc + 7)
   pass    the product of one batch with one K × N weight matrix, KC × N beats
   batch   the 24 × K activations that R consecutive passes share
   job     P passes with one shape, one pair of formats and one set of lane
           enables, started by one write to START
   ======  ======================================================================

Streams
-------

Weights arrive as 64-bit beats. Byte j of the beat for chunk kc and column n
holds w[8kc + j][n]. The stream carries a pass as its KC chunks in order, and
each chunk as its N columns in order. Passes and jobs follow in order.

Activations arrive as 64-bit words. Byte j of a word holds a[r][8kc + j] for
row r = LANES × t + l, which lane l of tile t owns. A batch is 8 × LANES × KC
words. It is sent tile by tile from T0, each tile's words in chunk order and in
lane order within a chunk, so word i of a tile's part is stored at address i
(kc × LANES + l) of the loading buffer. A tile's part of LANES × KC words must
fit a 256-word buffer, which sets the upper bound on KC. Pass p of a job uses
batch floor(p / R), so a job has ceil(P / R) batches and its last batch may
serve fewer than R passes.

Results leave as 128-bit beats of four FP32 values. The stream protocols and
the register port are specified in the interface document.

Compute
-------

On beat (kc, n) each enabled lane forms the dot product of its eight
activations of chunk kc with the eight weights of the beat, rounds it to FP32
and adds it to acc[r][n]. The beats of chunk 0 write the rounded dot product
without reading the accumulator. A disabled lane is clock-gated, and its row
returns +0.0 (0x00000000) for every column, whatever its arithmetic did.

The core holds the running job and one queued job. The queued job's weights and
batches can arrive while the running job computes. It becomes the running job
once the running job's last result beat has been accepted on the result port,
and its configuration then goes to the tiles. Passes of one job run back to
back, and jobs never overlap. A job's lane enables and formats therefore reach
the tiles only after every beat and every drain of the job before it has ended,
and a queued job that differs from the running one in both computes and drains
with its own settings. A START that finds both places taken is refused at once
and sets REJECTED.

Sequencer and spacing rule
--------------------------

The sequencer reads the weight FIFO and issues at most one beat per cycle. A
column's accumulator is read, updated and written back within seven cycles, and
must not be read again until eight cycles after its previous read. The
sequencer enforces this with a single rule, under which a beat issues only if
fewer than N beats issued in the previous seven cycles.

The rule follows from the beat order. Between two beats of one column, N − 1
beats of other columns issue, so a beat is blocked only when its column had a
beat in the previous seven cycles. For N of 8 or more the rule
never stalls. For N below 8 it pads each chunk to eight cycles, and it stays
correct when the weight stream leaves bubbles, because it counts beats that
issued and not cycles.

Activation buffers and prefetch
-------------------------------

Each tile has two activation buffers. While the passes of one batch read one
buffer, the next batch loads into the other. Each lane keeps a current and a
next activation register. On the first beat of each chunk (``bc_start``) the
next registers become current, and the tile reads the following chunk's LANES
words into the next registers.

For the first chunk of a pass the sequencer sends a prefetch command, which
fills the next registers with chunk 0. The prefetch is sent only once the
pass's batch is complete in every tile, which the top counts from the landing
of the batch's last write. It goes at least one cycle after the previous
pass's last ``bc_start`` and at least ``TILE_PREFETCH_LEAD`` cycles before the
pass's first beat. It may share a cycle with a beat of the previous pass that
is not a ``bc_start`` beat, which lets passes run back to back, but never with
a ``bc_start`` beat. A buffer is freed only after its last read in every tile.
A single-port macro is therefore never read and written in one cycle, and the
SRAM wrappers assert it.

Accumulator sets and drain
--------------------------

The accumulators form two sets. A pass fills one set while the previous
pass's set drains, as in the accumulator double-buffering of the reference
engine [ISCA17]_ [TPU1]_. Each tile pulses ``bank_ready`` once the final
write-back of a pass has landed. The pulse comes from the tile's control
pipeline, which is never clock-gated, so a tile with every lane disabled still
reports. The top
keeps a flag per tile, and the set is full when all eight have reported. The
drain controller then requests the set's columns in order, and the set is free
again after its last read. A pass starts only when its set is free, so the
broadcast is timed to accumulator availability.

The drain controller issues at most one request (set, column) every eight
cycles, within a credit count of the skid buffer's free entries. The request
reaches all tiles on the same edge, and each tile returns its column of LANES
values ``TILE_DRAIN_LATENCY`` later into a registered 96-bit OR chain in the
south corridor. Tile t's return crosses t + 1 registers of the chain, so the
eight returns of a column reach the top on consecutive cycles in tile order and
never collide. An idle tile returns zero, which is why an OR is enough.

A gearbox at the top packs the 24 values of a column into six 128-bit beats in
row order. It forms a beat at returns 1, 2, 3, 5, 6 and 7 of each column,
counting from 0. A column therefore takes eight cycles of the drain and leaves
as six beats.

.. table:: Result beat b (0 to 5) of column n

   ======================  ==========================
   Bits                    Content
   ======================  ==========================
   32i + 31 : 32i          C[4b + i][n], i = 0 to 3
   ======================  ==========================

For each column n in order, beats 0 to 5 follow in order, and passes and jobs
follow in order. A pass gives 6 × N beats (2 × LANES × N).

Throughput
----------

With N of 8 or more a pass takes N × KC cycles plus the pipeline fill, and
with N below 8 it takes 8 × KC cycles. Passes of one job run with no stall
when the three conditions below hold. The last two are derived in
`Derived sizes and margins`_.

.. list-table:: Conditions for back-to-back passes
   :header-rows: 1

   * - Condition
     - Reason
   * - N ≥ 8
     - accumulator spacing
   * - R × N × KC ≥ 8 × LANES × KC + La
     - the next batch loads during the R passes of the current one
   * - N × KC ≥ 8 × N + Ld
     - the previous set drains during a pass

With N below 8, passes run 8 × KC cycles apart when the last two conditions
hold with 8 × KC in place of N × KC.

Throughput is measured as FIGURE ``mac_per_lane_cycle``, which is 8 × N × KC
divided by the number of cycles between the first result beats of consecutive
passes, averaged over the passes after the first. It is 8.0 when no pass
stalls. The workload that measures it uses N = 64, K = 256 (KC = 32), R = 1 and
four passes, with all streams at full rate, and it meets all three conditions
with a wide margin.

.. table:: Throughput

   ======================  ===============================  ========================
   Run                     Shape                            mac_per_lane_cycle
   ======================  ===============================  ========================
   ``workload``            N = 64, KC = 32, R = 1, P = 4    8.0
   ======================  ===============================  ========================

The run is the testbench's ``+test=workload`` on commit d1adce7, where every
pass followed the one before after exactly 2,048 cycles.

Numerics
========

The dot product and the accumulation are defined bit-exactly, and the
reference model in ``model/`` follows this section.

FP8 formats
-----------

.. table:: FP8 encodings (bit 7 is the sign)

   ======  ========  ==========  ========  ===============  =============  =========================
   Format  fmt bit   Exponent    Mantissa  Subnormal value  Largest value  Special codes
   ======  ========  ==========  ========  ===============  =============  =========================
   E4M3    0         [6:3],      [2:0]     2^-6 × 0.mmm     448            S.1111.111 is NaN, there
                     bias 7                                                is no infinity
   E5M2    1         [6:2],      [1:0]     2^-14 × 0.mm     57,344         S.11111.00 is infinity,
                     bias 15                                               S.11111.01 to .11 are NaN
   ======  ========  ==========  ========  ===============  =============  =========================

All other codes are finite, so S.1111.000 to S.1111.110 are normal E4M3
values. Each operand is decoded to a sign s, a 4-bit significand m and an
unbiased exponent e. The significand is {h, mmm} for E4M3 and {h, mm, 0} for
E5M2, with the hidden bit h set when the exponent field is not zero, and
e = max(field, 1) − bias. The value is (−1)^s × m × 2^(e − 3). The exponent
ranges from −6 to 8 in E4M3 and from −14 to 15 in E5M2.

Products
--------

For each of the eight pairs j, the product has the magnitude
p_j = m_a × m_w (0 to 225), the sign s_j = s_a xor s_w and the biased
exponent b_j = e_a + e_w + 28, which lies from 0 to 58 and fits 6 bits. When
p_j is 0, b_j is forced to 0, so a zero product never raises the maximum. The
product's value is (−1)^s_j × p_j × 2^(b_j − 34), and it is exact.

Alignment window and sum
------------------------

With bmax the largest b_j and d_j = bmax − b_j, each magnitude is aligned to
A_j = floor(p_j × 2^16 / 2^d_j), which is zero for d_j of 24 or more. The bits
shifted out are dropped. This truncates each magnitude before its sign is
applied, and no sticky bit is kept. The signed sum S is the exact sum of
(−1)^s_j × A_j. Since each A_j is below 2^24, \|S\| is below 2^27 and a 28-bit
two's complement value holds it. The dot product is D = S × 2^(bmax − 50).

Rounding
--------

D is rounded to FP32 with round-to-nearest-even. S = 0 gives +0.0
(0x00000000). A nonzero \|D\| lies from 2^-50 (S = 1, bmax = 0) to below 2^35
(\|S\| < 2^27, bmax ≤ 58), well inside the normal FP32 range, so the rounding
has no overflow and no subnormal case.

Special values
--------------

Special values take precedence over the finite products, and are decided over
the eight products:

* a NaN operand, or an infinity times a zero, makes that product NaN,
* if any product is NaN, or there are both +inf and −inf products, D is the
  canonical NaN 0x7FC00000,
* otherwise, if any product is infinite, D is +inf (0x7F800000) or −inf
  (0xFF800000) by its sign.

Note that an E4M3 operand is never infinite, so infinities come only from
E5M2 operands.

Accumulation
------------

The accumulator is updated as acc_new = fp32_add(acc_old, D), an IEEE 754
binary32 addition with round-to-nearest-even and these rules:

* a NaN in either input gives 0x7FC00000,
* +inf plus −inf gives 0x7FC00000, and an infinity plus a finite value gives
  that infinity,
* an exact zero sum of finite values gives +0.0.

Chunk 0 writes D directly, which equals +0.0 + D because D is never −0.0.
Since −0.0 never reaches the adder, these rules agree with IEEE 754 for all
inputs that can occur.

The adder has no subnormal path and no overflow path, because neither case can
arise. Before rounding, D is S × 2^(bmax − 50), an integer multiple of 2^-50.
Rounding to 24 significant bits keeps it a multiple of 2^-50. From 2^-27 up the
unit in the last place is itself a multiple of 2^-50, and below 2^-26 the
value is k × 2^-50 with k below 2^24, which FP32 holds exactly. The same
argument applies to the sum of two such values in the adder. An accumulator
value is therefore zero or at least 2^-50 in magnitude, far above the smallest
normal FP32 value, 2^-126. For the upper bound, a pass adds at most KC = 85
values of magnitude below 2^35, and each addition rounds by at most 2^-24 of
its result, so \|acc\| stays below 85 × 2^35 × (1 + 2^-24)^85. That is less
than 2^42 because 85 is below 2^7 and the rounding factor is below 1.00001,
and it is far below the FP32 overflow threshold near 2^128.

Units
=====

.. list-table:: Top units (``shingle_gemm``)
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - weight ingress
     - gemm_weight_ingress
     - skid buffer at the weight port, ``wt_ready`` from a flop
   * - weight FIFO
     - gemm_weight_fifo
     - 512-word circular FIFO, address bits [8:7] select the macro
   * - job queue and sequencer
     - gemm_job_queue, gemm_sequencer
     - running and queued job, pass, chunk and column counters, spacing rule,
       buffer and set state, beat and prefetch issue
   * - broadcast
     - gemm_broadcast, gemm_corridor_stage
     - stages 1 and 2 in the top region, a delay-matched tree of stages 3 and
       4 in the north corridor
   * - activation distributor
     - gemm_act_distributor
     - skid buffer at the activation port, steers each word to its tile,
       buffer and address
   * - drain controller
     - gemm_drain_controller
     - bank flags, drain requests under the credit count, pass count
   * - drain chain
     - gemm_chain_stage (× 8)
     - registered 96-bit OR chain in the south corridor
   * - result gearbox
     - gemm_result_gearbox
     - packs the eight 96-bit returns of a column into six 128-bit beats
   * - result buffer
     - gemm_result_buffer
     - 16-entry skid buffer, output register and a two-entry port stage
       at the result port, ``res_valid`` from a flop, ``res_ready`` only
       into the port stage's pointer and count and a transfer flop
   * - register block
     - gemm_reg_block, gemm_start_bridge, gemm_status_bridge
     - clk_reg registers, register port, start and status crossings

.. list-table:: Tile units (``gemm_tile``)
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - gemm_tile_ingress
     - input registers for the broadcast, activation writes, drain requests,
       configuration and reset
   * - activation buffer
     - gemm_act_buffer
     - two fakeram_256x64, loader, chunk and prefetch reader, current and
       next activation registers
   * - lane (× LANES)
     - gemm_lane, gemm_fp8_decode, gemm_carry_save, gemm_leading_zeros
     - FP8 decode, eight products, alignment, adder tree, FP32 rounding
   * - accumulator bank (× BANKS)
     - gemm_acc_bank, gemm_fp32_add
     - two fakeregfile_128x64 (set 0 and set 1), read-modify-write with the
       FP32 adders, drain read. Bank 0 holds lanes 0 and 1, and bank 1 holds
       lane 2 alone
   * - control
     - gemm_tile_control
     - ungated pipeline that tracks beats, prefetch and final write-backs and
       drives ``bank_ready``
   * - drain port
     - gemm_drain_port
     - returns the requested column at a fixed latency, zero otherwise

SRAMs, clock gates and synchronizers sit behind the wrappers
``gemm_sram_sp256x64``, ``gemm_sram_tp128x64``, ``gemm_clock_gate``,
``gemm_sync`` and ``gemm_reset_sync``.

Pipeline
========

The broadcast must land in all tiles on the same edge, at most six edges after
the FIFO read. Edges are counted from the FIFO read.

.. table:: Broadcast edges

   ===============================================================  ==========
   Event                                                            clk_core
                                                                    edge
   ===============================================================  ==========
   FIFO read address sampled by the macro                           0
   FIFO data registered, stage 1 (top region)                       1
   stage 2 (top region)                                             2
   stage 3, two copies each feeding four tiles (north corridor)     3
   stage 4, four copies each feeding two tiles (north corridor)     4
   tile input register, the same edge in all tiles (T)              5, limit 6
   lane weight register, the fan-out to the lanes                   6
   ===============================================================  ==========

Prefetch commands take the same path as beats. Each corridor stage is a
separate ``gemm_corridor_stage`` instance, which keeps synthesis from merging
the copies, and the broadcast hops in the corridor are about 300 µm or less.

The accumulate loop must close in seven cycles, because the spacing rule rests
on it. Edges below are counted from the tile input register (T).

.. table:: Accumulate loop

   ===============================================================  ==============
   Event                                                            Edge
   ===============================================================  ==============
   lane weight register                                             T + 1
   accumulator read address sampled by the macro                    r = T + 9
   read data registered, with no logic before the flop              r + 1
   rounded dot product in the lane result register                  T + 10
   FP32 addition, three stages                                      r + 2 to r + 4
   write address and data sampled by the macro                      r + 5 = T + 14,
                                                                    limit r + 7
   ===============================================================  ==============

The lane takes nine cycles from its weight register to its result register.
The read address is sampled at r = T + 9 so that the read data and the dot
product are registered on the same edge and meet at the adder. One edge of the
broadcast and two of the loop are held in reserve. SRAM inputs are driven
directly by flops, and SRAM outputs are registered before any logic.

Each stage has a fixed and counted latency, so the prefetch, the drain
requests and the credit count are scheduled without any handshake inside the
core. This follows the deterministic execution of the reference engine
[TPU1]_.

Top and tile cycle rules
========================

Every tile input is driven by a flop in the top and sampled by the tile's input
register, and every tile output comes from a flop in the tile and is sampled by
a flop in the top. Edge T below is the clk_core edge at which the tile's input
register samples the signal. The tile's ports are listed in the interface
document.

.. list-table:: Cycle rules at the tile boundary
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Edge or bound
   * - activation write sampled at T lands in the macro
     - by T + ``TILE_AW_LATENCY``, which is 3
   * - prefetch sampled at P fills the next registers with chunk 0 of
       ``bc_abuf``
     - in time for a ``bc_start`` beat sampled at P + ``TILE_PREFETCH_LEAD``
       or later, where ``TILE_PREFETCH_LEAD`` is LANES + 3 = 6
   * - ``bc_start`` beat sampled at B starts the chunk reads
     - the next registers are written by B + LANES + 3
   * - next ``bc_start`` (top guarantee)
     - at least 8 cycles after B
   * - prefetch after the last chunk's ``bc_start`` (top guarantee)
     - at least 1 cycle later
   * - prefetch and a beat in one cycle (top guarantee)
     - allowed for a beat that is not a ``bc_start`` beat, never for a
       ``bc_start`` beat
   * - prefetch while a chunk fetch still runs
     - restarts the reader, and the prefetch data lands last in all next
       registers
   * - buffer free (top guarantee)
     - only after the final beat's edge + LANES + 3, because the last chunk's
       ``bc_start`` reads past the end of the batch
   * - accumulator write-back for a beat
     - r + 5 with r as in `Pipeline`_, limit r + 7
   * - two beats of one column (top guarantee)
     - at least 8 cycles apart
   * - ``drain_req`` sampled at D
     - ``drain_data`` holds the column from D + ``TILE_DRAIN_LATENCY``, which is
       D + 4, for one cycle, and is zero otherwise
   * - drain of a set (top guarantee)
     - only after its eight ``bank_ready`` pulses, never while a pass writes it
   * - ``bank_ready``
     - one-cycle pulse ``TILE_BANK_READY_LATENCY`` = 14 cycles after the
       ``bc_last`` beat's T, also when all lanes are disabled
   * - ``cfg_*``
     - sampled into registers and used from the next cycle, changed only
       between jobs while the tile is idle
   * - ``rst_core``
     - synchronous, active high, registered once more in the tile

Clocks, resets and modes
========================

Clocks
------

.. table:: Clocks

   =========  =================  ==================  =========  ====================
   Clock      Period (func)      Period (shift)      Pin edge   Domain
   =========  =================  ==================  =========  ====================
   clk_core   1.25 ns            10 ns               west       datapath, both levels
   clk_reg    10 ns              10 ns               west       register block, top
   =========  =================  ==================  =========  ====================

The two clocks are asynchronous. With clk_reg at 10 ns, clk_core may run at any
period from 1.25 ns to 10 ns, at any phase to clk_reg. Three things cross
between them: a start request as a four-phase handshake with the job's
configuration held as qualified data, the status word as one held word behind
its own four-phase handshake, and the core's in-reset status. Each crossing
lands on a ``gemm_sync`` of two flops. The register block copies the
configuration into the held data only in the cycle in which it raises the
request, and the core answers every request at once with its acknowledge and a
held bit that says whether the job was taken or refused, so no request waits
for a free place. That bit has no reset, because the register block can still
see the acknowledge for two clk_reg edges after a core reset has cleared it,
and must then read the job as taken (the reset then reports it as aborted).

A core reset drops the status request without the handshake, so the core
holds the status word, and offers no new word, from the first reset cycle until
its stretched in-reset status ends. The register block, for its part, uses no
status word until it has seen a second one after its own reset, because the
first may have been captured before a start that the reset cut off reached
the core. The status word carries BUSY, PASSES_DONE and a
2-bit count of the starts the core has accepted. The register block keeps BUSY
high until a word shows every start it has completed, so a word captured
before the core took a job never reads as idle.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each is
synchronized by two flops in its own domain (``gemm_reset_sync``), and the
hold time on the pins is given in the interface document. The synchronized
core reset crosses the north corridor through the two corridor stages, so the
top registers it twice before it enters each tile, and the tile registers it
once more. A corridor stage clears its own control bits with the reset it has
registered, one cycle after the reset reaches it, so the reset from the stage
before, or from the top region, reaches a single flop of each stage. Every flop is reset synchronously, because the scan flops
have no asynchronous reset. Datapath registers have no reset, while valid
bits, pointers, counters and state machines do. Each clock gate is forced open
while its domain's reset is asserted, so no reset waits on a closed gate.

A reset of clk_core alone aborts the running and the queued job. It empties
the weight FIFO, the buffer and set state and the result skid buffer, and
``wt_ready``, ``act_ready`` and ``res_valid`` are low until it ends. Its
in-reset status is stretched by 24 clk_core cycles after the synchronized reset
ends, so the register block sees it for at least three clk_reg periods. The
core ignores the start request until that stretched status has ended, and then
takes a start only once it has seen the request low. The request's
synchronizer has no reset, so the core reset cannot fake a low. A request that
the register block raised before it saw the reset is therefore never taken,
and a start reported as dropped never runs.
The register block then drops a pending start and sets ABORTED, and a start
write that waits for the core's acknowledge is acknowledged with its job
dropped. A START write made while CORE_RESET is visible is acknowledged at
once, dropped, and sets ABORTED.

A reset of clk_reg alone returns the registers to their reset values and drops
a pending start request. The core's jobs run on to completion and their
results still flow. A start that the core took before the reset reached it
runs once, with the configuration copied as the request rose, because that
copy is never changed while the core may still see the request high.

While a domain is in reset, none of its ports accepts a transfer. The ready
signals and ``res_valid`` of the core are low, and so is ``reg_ack``.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. Capture cycles run at the shift period with ``scan_en`` 0,
which the ``func`` constraints cover.

Full scan uses the kit's mux-D flops (SDFH). The tile has eight chains from its
west edge to its east edge, and each chain ends in a lock-up latch (DLLx1)
before its ``scan_out``, so a hop from one tile to the next has half a shift
period of hold margin. The top has nine chains. Chain c (0 to 7) runs on
clk_core and passes chain c of the tiles in order T0 to T7, then returns
along the south corridor to the top's clk_core flops. Chain 8 holds the
clk_reg flops. No chain ends on the first flop of a synchronizer.

Clock gating
------------

Clock gates are ICGx1 cells behind ``gemm_clock_gate``, with SE driven by ``scan_en``. Each lane, each
accumulator bank, the activation loader, and the top's drain, FIFO read,
gearbox and result buffer registers are gated. The tile's ingress, control pipeline and drain port are
never gated.

Memories
========

.. table:: SRAM macros

   ===================  =====  ===============  ====================================  ========
   Macro                Count  Size (µm)        Role                                  Power
   ===================  =====  ===============  ====================================  ========
   fakeregfile_128x64   4      8.36 × 33.6      weight FIFO (top), 128 words each     4 mW
   fakeram_256x64       16     16.72 × 42.0     activation buffers 0 and 1, two per   3 mW
                                                tile
   fakeregfile_128x64   32     8.36 × 33.6      accumulators, four per tile, set 0    4 mW
                                                and set 1 of each bank, one column
                                                per word
   ===================  =====  ===============  ====================================  ========

Both macros have a clock-to-data time of 218 ps and a setup time of 50 ps in
their Liberty views, which are typical only, so timing that rests on them is
an estimate. Bank 0 keeps lane 0 in bits 31:0 and lane 1 in bits 63:32 of a
word. Bank 1 keeps lane 2 in bits 31:0 and writes zero to bits 63:32, which are
never read as a result. The project supplies behavioural models
(``rtl/models/fakeram_256x64.sv`` and ``rtl/models/fakeregfile_128x64.sv``),
because the shipped register-file model has the wrong ports. The two-port
macro must not read and write one address on the same edge, and the
single-port macro must not be read and written in one cycle. The wrappers
assert both.

Floorplan
=========

The top is a strip of 939.8 × 151.7 µm (6.2:1) between the shared-memory fabric on
the north long edge and the vector unit on the south. The top region,
45 µm wide and the full height, is placed at the west end beside the register
port and the clock pins. The eight tiles follow it in one row, all in R0, with
T0 nearest the top region and gaps of 4 µm that hold no cells. A 12 µm
corridor runs along the north edge and another along the south edge, so no
channel is wider than 12 µm. The tiles block M1 to M6 and M7 runs north to
south, so east-west top nets use only the corridors, on M2, M4 and M6.

The top region holds the four FIFO macros in its north part, two stacked on
each side and facing the sequencer between them, with the broadcast launch and
the activation distributor beside the north pins. Its south part holds the
drain controller, the result skid buffer and the register block. The weight
and activation pins are on the north edge above the top region, the result pins
on the south edge below it, and the clocks, resets, register port and scan
ports on the west edge.

The tile is 107.352 × 128.52 µm. Its four accumulator macros stand along the south edge
as two pairs. Each bank's adders sit between its set-0 macro (mirrored,
pins east) and its set-1 macro (R0, pins west), so the inner two macros stand
back to back. The activation macros take the north-west corner (mirrored) and
the north-east corner (R0), with their pins facing the loader between them
under the north pins. The lanes' dot-product logic fills the band between,
lanes 0 and 1 above bank 0 and lane 2 above bank 1. The tile's clock, reset, broadcast,
activation and configuration pins are on its north edge, the drain pins and
``bank_ready`` on its south edge, and ``scan_en`` and ``scan_in`` on the west
edge with ``scan_out`` on the east edge. The macros' pin sides leave room for
about five hold buffers per macro input.

Corridors
---------

The north corridor carries the broadcast tree, which also takes the
activation writes, the formats and the tile resets to the input register of
every tile. One copy of the bundle is 154 nets shared by its tiles: 14 beat
controls (``bc_valid``, ``bc_col``, ``bc_set``, ``bc_abuf``, ``bc_first``,
``bc_last``, ``bc_start`` and ``bc_prefetch``), 64 weight bits, 73 activation
write bits, the two formats and the reset. Each tile adds its own
``aw_valid`` and three lane enables, 32 nets at the west end. A register output
is one net however many stages it feeds, so copies run side by side only where
the outputs of different stages overlap. The stages are placed to keep that to
two:

* stage 2 at the east side of the top region, feeding both stage-3 copies,
* the stage-3 copy for T0 to T3 between the pins of T1 and T2, and the copy for
  T4 to T7 over T3, about 300 µm from stage 2,
* each stage-4 copy at the pins of one of its tiles (T1, T2, T4 and T6), from
  where it drives the other tile of its pair one tile pitch away.

The busiest point, between the pins of T0 and T1, then carries the 186 nets of
stage 2 and the 158 nets of the stage-4 copy that drives T0, about 345 nets.
The clock trunk also takes a few M6 tracks in this corridor.

The south corridor carries the 96-bit drain chain, the drain request (9 nets
for each of the two first-stage copies of its tree), one ``bank_ready`` per
tile (8 at the west end), the eight scan returns and ``scan_en``, which is
about 130 nets at its busiest point.

.. table:: Routing tracks in a 12 µm corridor

   =====  ==========  ==========  ======  ============================================
   Layer  Direction   Pitch (µm)  Tracks  Note
   =====  ==========  ==========  ======  ============================================
   M2     horizontal  0.036       266     six of the seven tracks of each 0.27 µm
                                          row, the seventh lies on the rail
   M4     horizontal  0.048       250
   M6     horizontal  0.064       187
   total                          703     527 after the global router's 25%
                                          capacity reduction
   =====  ==========  ==========  ======  ============================================

The north corridor therefore uses about 65% of its routable tracks and the
south corridor about 25%.

Timing budgets
==============

Setup is timed at SS (0.63 V, 100 C) with the aging derates, and hold at SS and
FF, in both modes and at both levels. The grade script derives the derates, the
transition limits and the clock routing layers from the installed kit, and
never loosens a kit limit.

.. table:: Derates and limits

   =====================================  =================================
   Item                                   Value
   =====================================  =================================
   uncertainty, clk_core and clk_reg      30 ps setup, 8 ps hold
   SS, data cells                         0.95 early, 1.10 late
                                          (5% OCV and 5% aging)
   SS, clock-tree cells                   0.95 early, 1.13 late
   SS, SRAM views                         0.90 early, 1.15 late
   FF, cells                              0.95 early, 1.05 late
   FF, SRAM views                         0.90 early, 1.10 late
   nets, all corners                      0.95 early, 1.05 late
   maximum transition                     60 ps on data nets, 40 ps on
                                          clock nets
   clock wires above the leaf buffers     M5 and M6 in the tile, M6 and M7
                                          at the top
   =====================================  =================================

.. table:: Port budgets (driver BUFx4_ASAP7_75t_R, load 10 fF)

   ==========  =======  ==============  ===============
   Ports       Mode     Input delay     Output delay
   ==========  =======  ==============  ===============
   ``wt_*``    func     500 ps          500 ps
   ``act_*``   func     500 ps          500 ps
   ``res_*``   func     440 ps          440 ps
   ``reg_*``   func     5 ns            5 ns
   ``scan_*``  shift    5 ns            5 ns
   ==========  =======  ==============  ===============

At each tile pin the top takes 60% of the clk_core period, which leaves the
tile 500 ps between the pin and its first or last flop. Since all boundary
signals are registered on both sides, either share is a single wire with its
buffers.

The asynchronous reset inputs and the clock-domain crossings are constrained
with ``set_max_delay`` of 1.25 ns and ``-ignore_clock_latency``, and have no
hold check. The reason for each is that the path ends on a synchronizer or
carries data that is held stable for the whole handshake.

In the functional mode the scan chain ports of both levels, and the paths
through the tiles' ``scan_out`` pins, are false paths. They reach only the SI
pins of scan flops and the lock-up latches, and with ``scan_en`` held at 0
(case analysis, and the testbench in every run) each scan flop captures D, so
no functional capture depends on them. The shift mode times them in full,
and times ``scan_en`` as a port with its 5 ns budget (against each clock at
the top), with no case analysis, so its tree is checked at every SE pin. The
tile's views leave ``scan_en`` free and carry its setup and hold to the top.

Clock skew is measured flat over both levels at each corner, in two ways, and
each must stay within 100 ps:

* the spread of clock arrival over every clk_core register and macro clock pin,
  without OCV derates,
* the clock skew of every timed path that crosses the tile boundary, with
  derates and CRPR.

For the second, the late and early clock-tree derates differ by 0.18 of any
unshared clock latency. The tile's insertion delay is therefore held near
150 ps, and each corridor stage is clocked from the branch that feeds the tiles
it drives. An unshared latency of 250 ps then costs 45 ps and leaves 55 ps for
the nominal difference in arrival.

Power and IR drop
=================

The static IR drop limit of 2% per rail is shared between the levels, because
their drops add. The tile takes 0.5% and the top grid 1.5%. The tile grid has
M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps.
The top adds M7 straps over the whole die, joined to the tile pins, and a mesh
on M8 and M9. The supply enters from the chip's grid through pads on M9 at a
pitch of 30 µm or finer for each rail. Sign-off feeds each rail at points on
the M9 straps under the footprint of each pad (about 16 µm), and not over all
the straps.

.. table:: Power estimate at TT

   ====================================  ===========================================
   Item                                  Value
   ====================================  ===========================================
   fakeram_256x64                        16 × 3 mW = 48 mW
   fakeregfile_128x64                    36 × 4 mW = 144 mW
   macros                                192 mW
   block, estimate                       290 mW, about 2.5 W/mm² over the die
   tile, estimate                        22 mW of macros and about 11 mW of logic,
                                         about 3.2 W/mm² over the tile
   ====================================  ===========================================

The tile's logic figure applies its share of the 204,000 estimated cells to
the 98 mW that the block spends outside its macros.

Derived sizes and margins
=========================

Tile area
---------

Utilisation counts cells, taps and macros over the core. The outline was
derived at RTL freeze (commit d1adce7) from the placed three-lane tile of
``runs/gemm_tile_place.rst``. The planning estimate of 24,000 cells gave
93 × 112 µm, and trial synthesis of the four-lane tile came out well above it,
which is why LANES is 3 (``runs/r01_trial_synthesis.rst``).

.. table:: Tile area at RTL freeze

   =====================================  ===============================================
   Item                                   Value
   =====================================  ===============================================
   standard cells, placed                 33,052, 4,408 µm²
   macros                                 2 × 702.2 + 4 × 280.9 = 2,528 µm²
   cells and macros, placed               6,936 µm²
   core at 51% placed                     13,543 µm²
   tile outline                           107.352 × 128.52 µm
   =====================================  ===============================================

The tile is sized for 51% at placement, two points below the 53% target, for
the clock tree and the hold buffers that follow it. The routed tile stands at
57% (7,654 µm²), because hold repair of the shift paths added 5,489 buffers,
most of them in front of SI pins. That miss is open.

The strip's 6:1 ratio fixes the shape only roughly once the tile is set. With
the tile w wide and h high, the strip is 45 + 8 × (w + 4) µm long and
h + 2 × 12 µm high at most, which gives 939.8 × 151.7 µm (6.2:1) with corridors
of 11.84 µm on the north and 11.38 µm on the south.

Pass timing
-----------

Cycles in this section are counted from the edge at which the sequencer's
issue register takes a beat, six edges before the tile input register samples
it. The figures were measured on the RTL, and the testbench checks La and Ld
through the intervals between passes.

.. table:: Pass timing (clk_core cycles)

   ==================================================  ================
   Interval                                            Value
   ==================================================  ================
   first beat of a pass to its first result beat       N × KC + 34
   last beat of a pass to its first drain request      24
   La, batch load latency                              25
   Ld, drain latency                                   23
   ==================================================  ================

The first result beat was measured at N × KC + 33 before the result port
gained its port stage; the stage adds one register on the way to
``res_valid``, so the figure is now N × KC + 34, counted and not measured
again. The 24 cycles to the first drain request are the broadcast to the tile (6),
``TILE_BANK_READY_LATENCY`` (14), the two south corridor stages that carry
``bank_ready`` back, the top's flags and the request register.

Batch load latency
------------------

The next batch loads while the R passes of the current batch run. Its buffer is
free only after the last read of the batch before, a few cycles into the
current batch's first pass. The load itself takes 8 × LANES × KC cycles at one
word per cycle, and the prefetch can follow only when the last word has
landed. No pass waits for its batch when

   R × N × KC ≥ 8 × LANES × KC + La,

that is when R × N ≥ 24 with a margin of La / KC. La adds up as follows.

.. table:: Parts of La

   ======================================================================  ======
   Part                                                                    Cycles
   ======================================================================  ======
   release of the old buffer, the broadcast (6) and the last chunk read    11
   (LANES + 3) after the previous batch's final beat, less the cycle by
   which that beat precedes the current batch
   rise of ``act_ready`` for the new batch                                 1
   landing of the last word, the distributor register, two corridor        6
   stages and the tile input register, then ``TILE_AW_LATENCY``
   batch marked complete and the prefetch issued                           1
   ``TILE_PREFETCH_LEAD``                                                  6
   La                                                                      25
   ======================================================================  ======

The ``batches`` run checks La on a job below the bound. Its first job (N = 8,
KC = 16, R = 2) is started into an idle core, and each of its batches must
start 8 × LANES × KC to 8 × LANES × KC + La cycles after the one before. The
batches came 385 cycles apart, against a limit of 409. Note that this job does
not reach the limit, because its loads follow one another without waiting for
a buffer to be released.

Drain latency
-------------

A pass must last long enough for the previous set to drain. A column drains in
eight cycles, so no pass waits for its set when

   N × KC ≥ 8 × N + Ld.

The set of pass j − 1 gets its first drain request 24 cycles after that pass's
last beat, which issues one cycle before pass j starts. Its N requests come
eight cycles apart. The first beat of pass j + 1, which reuses the set, can
issue eight cycles after the last request, once the request has crossed the
three stages to the tile, the tile has read the column out
(``TILE_DRAIN_LATENCY``) and the sequencer has seen the set freed. Pass j + 1
therefore starts at least 8 × N + 23 cycles after pass j, which gives Ld.

The ``drain`` run checks Ld at N = 8. With KC = 10, below the bound, the passes
came 80 to 87 cycles apart, and with KC = 11 every pass came exactly 88 cycles
after the one before.

Result skid buffer
------------------

Credits count beats. The drain controller reserves six credits, one for each
beat of the column, when it issues a column request, and a credit comes back
when its beat moves from the output register into the port stage. The
controller starts with 17 credits, the 16 entries of the skid buffer and one
for its output register, and a returned credit can be reserved in the cycle in
which its beat moves on. The port stage holds two beats, read in turn, and
passes one beat a cycle while ``res_ready`` is high. ``res_ready`` reaches only
the port stage's read pointer, its count, ``res_valid`` and one flop that marks
each transfer for the pass count and the end of the job. The buffer, the
credits and the data registers see only whether the port stage has room, which
comes from its count. With ``res_ready`` read straight into the buffer, the
second routed pass of the top missed setup on paths from ``res_ready`` into
about 170 flops of the job queue, result buffer, sequencer and drain
controller.
The round trip RT from a request to the reuse of the credit of its last beat,
which T7's return completes, is

   RT = Sd + 1 + TILE_DRAIN_LATENCY + 8 + 2 = 17 cycles,

where Sd = 2 is the number of request stages in the south corridor, 8 is the
OR chain from T7 to the top, and 2 covers the load of the output register and
the move into the port stage. At one request every eight cycles a request therefore
meets the six beats of the column before and at most two of the column before
that, so no more than 14 credits are reserved at any time and the credits
never hold back the drain while ``res_ready`` is high.

Weight FIFO depth
-----------------

The FIFO holds four K-chunks at the largest N (4 × 128 beats, 512 words), the
depth the reference engine uses to decouple weight fetch from compute
[ISCA17]_ [TPU1]_. The weight port carries one beat per cycle, which is also the
broadcast rate at N of 8 or more. The FIFO therefore fills while the sequencer
waits, during a job's first batch load and while its last pass drains, and
that content then hides later gaps in the weight stream of up to 512 cycles in
total.

Top grid
--------

The top's share of the drop is 1.5% of 0.7 V, or 10.5 mV per rail. Most of the
current is drawn inside the tiles (about 3.2 W/mm² over a tile) and enters
them through their M6 supply pins, so the top's drop is set by the lateral
path from a pad to a tile pin: down an M9 strap under the pad, along M8 to the
M7 strap above the pin, and down M7 to M6. The M9 straps of a rail stand every
30 µm, one under each pad column, and sign-off feeds them under each pad
only. The M8 and M7 straps therefore carry the current sideways for up to
15 µm, and their pitch sets the width of copper that shares it.

A grid study on the routed third-pass database (PDNSim with the tiles' power
at their supply pins and the top's from OpenSTA at SS) compared the fourth
pass's grid with denser straps and with the pad columns moved west, so that
the first VDD column stands over the weight FIFO macros at x = 5 µm. Its
figures are relative, since its power model differs from sign-off's.

.. table:: Grid study, worst static drop per rail

   ===========================================  =============  =============
   Grid                                         VDD            VSS
   ===========================================  =============  =============
   fourth pass (M7, M8 at 10.8 µm)              1.99%          2.02%
   pad columns moved west                       1.98%          2.06%
   M7 at 5.4 µm                                 1.64%          1.60%
   M8 at 5.4 µm                                 1.47%          1.49%
   M7 and M8 at 5.4 µm                          1.24%          1.12%
   M7 and M8 at 5.4 µm, pad columns moved west  1.14%          1.11%
   ===========================================  =============  =============

The top takes the last row (``flow/shingle_gemm/pdn.tcl``). The M7 straps at
5.4 µm take 11% of M7, which carries only the vertical crossings over the
tiles. The feed points are written by ``scripts/power_sources.py``, five on
each pad's strap, 3 µm apart, under its 16 µm footprint.

Below M6 the top grid has M1 and M2 rails and M5 strap pairs (a VSS and a VDD
strap of 0.12 µm, 72 nm apart, every 5.4 µm), each strap joined to the rails
of its net by M2 to M5 via stacks. In the two corridors only every second
pair (counted from the first east of the top region) keeps its stacks, so
the corridor rails are fed every 10.8 µm
(``flow/shingle_gemm/corridor_vias.tcl``): the corridors draw little current,
and there the stacks stood across the broadcast's wires, where the top's
detailed route had stalled (``runs/shingle_gemm_pass11.rst``). The other
pairs lose the stacks' cuts at the grid step and their M3 and M4 pads before
the final report.

References
==========

.. [TPU1] *TPU v1 Teardown, Part 1: A Domain-Specific Architecture and
   Instruction Set Built for Inference* (in Chinese), sections "Weight Memory
   and Weight FIFO", "Matrix Multiply Unit" and "Why the deterministic
   execution model suits inference".

.. [ISCA17] N. P. Jouppi et al., *In-Datacenter Performance Analysis of a
   Tensor Processing Unit*, ISCA 2017, the architecture description (Figure 1).
