========================
Shingle-GEMM interface
========================

``shingle_gemm`` takes weights and activations on two 64-bit valid/ready
streams from the shared-memory fabric and delivers FP32 results on a 128-bit
valid/ready stream to the vector unit, all on clk_core. Jobs are set up and
started through a request/acknowledge register port on clk_reg. The layout and
order of the data on the streams, the numerics and the internal timing are
given in the specification.

Ports
=====

.. table:: Top-level ports

   ==============  ===  =====  =============  =====  =========================================
   Port            Dir  Width  Clock          Edge   Function
   ==============  ===  =====  =============  =====  =========================================
   clk_core        in   1                     west   core clock
   clk_reg         in   1                     west   register clock
   rst_core_n      in   1      asynchronous   west   core reset, active low
   rst_reg_n       in   1      asynchronous   west   register reset, active low
   wt_valid        in   1      clk_core       north  weight beat offered
   wt_data         in   64     clk_core       north  weight beat
   wt_ready        out  1      clk_core       north  weight FIFO has room
   act_valid       in   1      clk_core       north  activation word offered
   act_data        in   64     clk_core       north  activation word
   act_ready       out  1      clk_core       north  a held job expects a batch and a buffer
                                                     is free
   res_valid       out  1      clk_core       south  result beat offered
   res_data        out  128    clk_core       south  result beat
   res_ready       in   1      clk_core       south  vector unit takes the beat
   reg_req         in   1      clk_reg        west   access requested
   reg_we          in   1      clk_reg        west   1 for a write, 0 for a read
   reg_addr        in   8      clk_reg        west   word address
   reg_wdata       in   32     clk_reg        west   write data
   reg_ack         out  1      clk_reg        west   access completes
   reg_rdata       out  32     clk_reg        west   read data
   scan_en         in   1                     west   shift enable, 0 in func mode
   scan_in         in   9      see below      west   chain inputs
   scan_out        out  9      see below      west   chain outputs
   ==============  ===  =====  =============  =====  =========================================

Scan chains 0 to 7 are clocked by clk_core and chain 8 by clk_reg.
``wt_ready``, ``act_ready`` and ``res_valid`` come from flops.

Streams
=======

A transfer takes place on a rising clk_core edge at which valid and ready are
both high. Valid must not depend on ready. Once valid is high, valid and data
are held until the transfer. Ready may rise and fall without a transfer. The
block keeps these rules on the result stream and requires them on the weight
and activation streams.

The streams carry no framing. A job with shape N, KC, P and R takes exactly
P × KC × N weight beats and ceil(P / R) × 24 × KC activation words, and gives
P × 6 × N result beats. Each source must send exactly what its jobs take,
in job order, because every beat is counted into the job that is due.

``wt_ready`` is high while the weight FIFO has room. The FIFO does not depend on
any job, so weights can arrive before their job is started. With no job held,
the port takes exactly 512 beats before ``wt_ready`` falls.

``act_ready`` is high only while a job held in the core (running or queued)
still expects batches and an activation buffer is free. Activation words of a
job therefore wait at the port until that job has been started.

``res_valid`` is high while the port stage of the result skid buffer holds a
beat. The vector unit may hold ``res_ready`` low for any time. The drain then
stops, and the passes, the weight FIFO and the activation port stall behind it
in turn. No result is lost.

Register port
=============

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack``. The access completes on
the rising clk_reg edge at which ``reg_req`` and ``reg_ack`` are both high, and
for a read ``reg_rdata`` is valid in that cycle. ``reg_ack`` is high for one
cycle per access and never for two cycles in a row. The requester may keep
``reg_req`` high to present the next access in the following cycle.

An access is acknowledged no later than the second clk_reg edge after
``reg_req`` is first sampled high. A write to START with bit 0 set waits for
the core's answer instead, and is acknowledged no later than the 16th clk_reg
edge after ``reg_req`` is first sampled high (see `START`_). After a clk_reg
reset, a START and a STATUS read also wait for the second status word (see
`Register reset`_). The port carries one access at a time, so no other access
can be made while a START waits.

Register map
============

.. table:: Registers

   =======  ========  ===============  ============  ===========================================
   Address  Name      Access           Reset         Function
   =======  ========  ===============  ============  ===========================================
   0x00     SHAPE     read/write       0x00000000    pass shape and formats
   0x01     PASSES    read/write       0x00000000    passes in the job and passes per batch
   0x02     LANE_EN   read/write       0x00FFFFFF    bit r enables row r
   0x03     START     write only                     bit 0 = 1 starts a job, reads return 0
   0x04     STATUS    read only, bits  see fields    job state
                      2 and 3 write 1
                      to clear
   other    none                                     reads return 0, writes are ignored, and
                                                     the access is acknowledged
   =======  ========  ===============  ============  ===========================================

.. table:: SHAPE fields

   =======  ========  =====  =============================================
   Bits     Field     Reset  Meaning
   =======  ========  =====  =============================================
   [6:0]    COLUMNS   0      N − 1
   [14:8]   CHUNKS    0      KC − 1
   [16]     WFMT      0      weight format, 0 for E4M3, 1 for E5M2
   [17]     AFMT      0      activation format, 0 for E4M3, 1 for E5M2
   others             0      read 0, writes ignored
   =======  ========  =====  =============================================

.. table:: PASSES fields

   =======  ==========  =====  =============================================
   Bits     Field       Reset  Meaning
   =======  ==========  =====  =============================================
   [7:0]    PASS_COUNT  0      P − 1, passes in the job
   [15:8]   PER_BATCH   0      R − 1, passes per activation batch
   others               0      read 0, writes ignored
   =======  ==========  =====  =============================================

CHUNKS values above 84 are reserved, because a batch of KC above 85 does not
fit the activation buffers, and a job started with one has undefined
behaviour. All other field values are legal. R may exceed P, in which case the
job has one batch.

LANE_EN bit r enables row r for r from 0 to 23, so tile t takes bits 3t + 2
to 3t. Bits 31:24 read 0 and writes to them are ignored. A job with all bits
clear runs normally and returns +0.0 in all results.

.. table:: STATUS fields

   ========  ============  ================================================================
   Bits      Field         Meaning
   ========  ============  ================================================================
   [0]       BUSY          1 while a job is running or queued in the core, and from the
                           acknowledge of a START until the status word shows that job
   [1]       CORE_RESET    1 from no later than 4 clk_core and 6 clk_reg periods after
                           ``rst_core_n`` falls until at least three clk_reg periods, and
                           at most 32 clk_core and 6 clk_reg periods, after it rises
   [2]       ABORTED       sticky. Set when a core reset drops a running or queued job or
                           a START, and also by a core reset less than 16 clk_reg periods
                           after the last held job has ended. Cleared by writing 1 to
                           bit 2 and by a clk_reg reset.
   [3]       REJECTED      sticky. Set when a START finds both job places taken and starts
                           nothing. Cleared by writing 1 to bit 3 and by a clk_reg reset.
   [31:16]   PASSES_DONE   passes of the running job, or of the last job when none runs,
                           whose last result beat has been accepted on the result port
                           (0 to 256), cleared by a core reset
   others                  read 0, writes ignored
   ========  ============  ================================================================

START
-----

A write to START with bit 0 set starts a job with the values of SHAPE, PASSES
and LANE_EN at that write. The core holds a running job and one queued job. The
write is acknowledged only after the core has answered it, and the core answers
every start at once. If one of the two places is free the job takes it. If both
are taken the job is refused: the write is acknowledged, nothing starts and
REJECTED is set, so software that keeps two jobs in flight must read STATUS
(BUSY and PASSES_DONE) or REJECTED before it repeats the start. A write with
bit 0 clear is acknowledged like any other access and does nothing.

The start crosses to clk_core as a four-phase handshake. The register block
copies SHAPE, PASSES and LANE_EN into the held data only in the cycle in which
it raises the request, and the core answers with its acknowledge and one held
bit that says whether the job was taken. After a core reset the core takes no
request until its held in-reset status has ended and it has then seen the
request low. A request that the register block raised before it saw the reset
is dropped there, so a start that is reported as dropped never runs.

A pass ends when its last result beat has been accepted on the result port
(``res_valid`` and ``res_ready`` both high), and a job ends with its last pass.
A queued job becomes the running job as the running job ends. PASSES_DONE is
cleared at that point and counts the new job's passes as they end.

STATUS
------

STATUS crosses from the core as one word behind its own handshake and is
refreshed continuously. A read returns one complete word, never a mix of two.
The word was captured by the core no more than 16 clk_reg periods before the
read is acknowledged, and its BUSY and PASSES_DONE lag the transfers on the
result port by at most 4 clk_core cycles. The order between a read and a
change that falls within that time is free. A later read never returns an
older word. While one job runs PASSES_DONE never decreases, and BUSY does not
fall before the last held job has ended. When a read returns BUSY = 0 after a
job that was not dropped, PASSES_DONE holds that job's P.

Resets
======

Each reset pin must be held low for at least 16 cycles of its own clock, with
that clock running, because every flop is reset synchronously.

Core reset
----------

A reset of clk_core alone aborts the running and the queued job. It empties
the weight FIFO and the result skid buffer, and frees both activation buffers
and both accumulator sets. It takes effect on the third clk_core edge after
``rst_core_n`` falls, two synchronizer flops and one more. Beats transferred
before then are discarded with the rest of the core's state. From that edge
until the reset ends, ``wt_ready``, ``act_ready`` and ``res_valid`` are low, so
no beat is transferred.

Jobs held in the core are dropped. A START that waits for its acknowledge is
acknowledged with its job dropped, and a START written while CORE_RESET reads 1
is dropped and acknowledged no later than the second clk_reg edge after it is
first sampled. In each case ABORTED is set, and no dropped job runs after the
reset. While CORE_RESET reads 1, STATUS shows BUSY = 0 and PASSES_DONE = 0.

``wt_ready`` rises no later than the eighth clk_core edge after
``rst_core_n`` rises. Software must wait until CORE_RESET reads 0 before it
writes START.

Register reset
--------------

A reset of clk_reg alone returns every register to its reset value, clears
ABORTED and drops a START that waits for its acknowledge. It takes effect on
the third clk_reg edge after ``rst_reg_n`` falls, and ``reg_ack`` is low from
then until the reset ends. The requester is reset with ``rst_reg_n`` and must
hold ``reg_req`` low until the reset ends. Jobs already held in the core run
on, and the streams are not affected.

A START dropped in this way may or may not have reached the core, and the
order is free. With no other job held, BUSY in a STATUS read after the reset
shows which. With another job held, STATUS shows it once that job has ended.

After a clk_reg reset, every STATUS read and every START waits for the second
status word, which arrives no later than the 32nd clk_reg edge after
``rst_reg_n`` rises. The word that is in flight when the reset ends is
discarded, because it may have been captured before a START that the reset
cut off reached the core. A START that waits for the second word is
acknowledged no later than the 16th clk_reg edge after that word arrives.
A core reset ends the wait, and while CORE_RESET reads 1 both are answered as
described under `Core reset`_.

First access after a reset
--------------------------

A weight beat offered in the first clk_core cycle after ``rst_core_n`` rises
is held until ``wt_ready`` rises, and is then taken as the first beat of the
next job's weights. An activation word offered then waits until its job is
started. An access offered in the first clk_reg cycle after ``rst_reg_n``
rises is acknowledged no later than the fifth clk_reg edge after that rise,
and a read of SHAPE, PASSES or LANE_EN returns the reset value. A START or a
STATUS read at that time waits for the second status word, as described under
`Register reset`_.

Requests that meet
==================

.. list-table:: Outcomes where requests meet on one register or resource
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - write to SHAPE, PASSES or LANE_EN while a job runs or is queued
     - applies to later starts only, because each held job keeps the values
       taken at its START
   * - START while a job runs and none is queued
     - the job is queued and the write is acknowledged once the core has
       taken it
   * - START while a job runs and another is queued
     - refused and acknowledged once the core has answered, nothing starts,
       REJECTED set
   * - START during a core reset, or while CORE_RESET still reads 1
     - acknowledged without a job, ABORTED set
   * - core reset while a START waits for its acknowledge
     - acknowledged, job dropped, ABORTED set
   * - core reset after a START has been acknowledged
     - the job is dropped, ABORTED set
   * - clk_reg reset while a START waits for its acknowledge
     - order free, the job runs once, with the values written before the
       START, if the core had taken it, and is dropped otherwise. It never
       runs with the reset values.
   * - activation words offered before their job's START
     - ``act_ready`` stays low and the words wait at the port
   * - activation words offered while no buffer is free
     - ``act_ready`` stays low until the last read of a buffer in every tile
   * - batch of the queued job
     - loads as soon as a buffer is free, while the running job computes
   * - a pass whose batch is not yet complete in every tile
     - the pass waits, and its weights wait in the FIFO
   * - weights offered before any job
     - taken while the FIFO has room, then ``wt_ready`` falls until a job
       consumes them
   * - a pass whose accumulator set is still draining
     - the pass waits until the set has been read out
   * - STATUS read while the status word is being refreshed
     - returns the previous complete word
   * - core reset while the status word crosses
     - reads show CORE_RESET = 1, BUSY = 0 and PASSES_DONE = 0 until the
       crossing has restarted after the reset
   * - clk_reg reset while the status word crosses
     - the word in flight is discarded, and STATUS reads wait for the second
       word after the reset
   * - write of 1 to STATUS bit 2 in the cycle in which a core reset drops a
       job or a START
     - ABORTED stays 1
   * - clk_reg reset while the streams run
     - no effect on the streams
   * - two accesses on the register port
     - one at a time in the order presented

Results leave in pass order and, within a pass, column by column with the six
beats of each column in row order. Jobs follow in the order of their START
writes.

Tile ports
==========

``gemm_tile`` is hardened once and placed eight times in the top. Every input
is driven by a flop in the top and every output comes from a flop in the tile.
The timing of each port follows the cycle rules in the specification
(section Top and tile cycle rules).

.. table:: Tile ports

   ===============  ===  ===========  =====  ===================================================
   Port             Dir  Width        Side   Function
   ===============  ===  ===========  =====  ===================================================
   clk_core         in   1            north  core clock
   rst_core         in   1            north  synchronous reset, active high
   bc_valid         in   1            north  compute beat
   bc_col           in   7            north  column n of the beat
   bc_set           in   1            north  accumulator set of the pass
   bc_abuf          in   1            north  activation buffer of the pass, or of the next
                                             pass when ``bc_prefetch`` is 1
   bc_first         in   1            north  beat of chunk 0, writes D and reads nothing
   bc_last          in   1            north  final beat of the pass (last chunk, last column)
   bc_start         in   1            north  first beat of a chunk (column 0), the next
                                             registers become current and the reader fetches
                                             the following LANES words of ``bc_abuf``
   bc_prefetch      in   1            north  prefetch command, alone or with a beat that is
                                             not a ``bc_start`` beat, the reader restarts at
                                             address 0 of ``bc_abuf`` and fetches LANES
                                             words
   bc_data          in   64           north  eight weights of the beat
   aw_valid         in   1            north  activation write to this tile (one per tile)
   aw_buf           in   1            north  buffer
   aw_addr          in   8            north  address
   aw_data          in   64           north  activation word
   cfg_lane_en      in   LANES (3)    north  lane enables, rows 3t to 3t + 2
   cfg_wfmt         in   1            north  weight format
   cfg_afmt         in   1            north  activation format
   drain_req        in   1            south  read column ``drain_col`` of set ``drain_set``
   drain_set        in   1            south  set to drain
   drain_col        in   7            south  column to drain
   drain_data       out  32 × LANES   south  lane l in bits 32l + 31 to 32l (96 bits), zero
                                             without a return, +0.0 for a disabled lane
   bank_ready       out  1            south  pulse when a pass's final write-back has landed
   scan_en          in   1            west   drives SE of the tile's clock gates
   scan_in          in   8            west   chain inputs, connected when the chains are
                                             stitched after placement
   scan_out         out  8            east   chain outputs through the lock-up latches, tied
                                             to 0 in the RTL
   ===============  ===  ===========  =====  ===================================================
