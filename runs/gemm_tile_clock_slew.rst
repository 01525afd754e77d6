=====================================
Tile clock tree within 40 ps of slew
=====================================

The long-life grade caps transition at 40 ps on clock nets (the SDC's
``set_max_transition -clock_path``, from ``constraints/grade.tcl``). The
sign-off command's electrical check passed the tile while pins of its clock
tree were over that cap. ``make clock-slew`` (``scripts/clock_slew.tcl``)
now judges every pin of the clock network and the clock port, in both modes
at SS, TT and FF, on sign-off's netlist and extraction, and stands in for
that part of the electrical check.

Every figure below is from ``make clock-slew`` on the routed tile's base
variant (before its split ECO, which changes only signal nets), extracted by
``signoff run signoff/gemm_tile.toml --only parasitics -D variant=base``.
The tile's synthesis, floorplan and placement are those of the tile at
a8b8ee4 throughout; each try rebuilt the tree step onwards, at 12 threads.

Tile of the flow at a8b8ee4
---------------------------

========  ==========  =====================================  ===========
corner    pins over   worst                                  ps
========  ==========  =====================================  ===========
SS        79          ``clkbuf_0_clk_core/A``                56.48
TT        16          ``clkbuf_memory_5/A``                  50.54
FF        14          ``clkbuf_memory_5/A``                  53.17
========  ==========  =====================================  ===========

Both modes read the same. The 79 at SS count the port ``clk_core`` itself
(52.86 ps). Per net, with each net's driver output beside its worst load
at SS:

* The port fed two buffers 25 um apart, the gate root and the register
  trunk's first link, about 9.5 fF. The SDC budgets the port with a BUFx4
  driver, whose SS table gives 31 ps at 5.8 fF and 50 ps at 11.5 fF.
* Trunk buffers (BUFx24, 2.35 fF of input each) drove 9 to 19 inputs,
  BUFx24 and dummy loads. Their own outputs were at 30 to 42 ps, so load, not wire, set
  the slew; the far inputs read up to 48.7 ps. The split of the tree step
  (more than 8 buffers) had left those nets alone, since each carried one
  of the tree builder's dummy loads (a CKINVDC cell with no output), which
  it did not count as a buffer.
* Each register file's two 25 fF clock pins shared one BUFx24, whose
  output read 40.6 ps; the buffer stood at the pin, so the wire from the
  trunk ran on its input side, where a driver with 7 loads and 21.3 ps at
  its output put 51.1 ps on ``clkbuf_memory_5/A``.

Changes, all in the tree step's hook (``flow/gemm_tile/post_cts.tcl``)
-----------------------------------------------------------------------

* ``clock_port.tcl``: one tree buffer at the pin takes the port's loads.
  It adds one stage to every clock path alike.
* ``clock_fanout.tcl``: the dummy loads count, and the split repeats until
  no tree buffer drives more than ``CLOCK_TREE_MAX_FANOUT`` inputs. A copy
  lands on its driver's net beside the driver, so that net gains a pin and
  little wire. A clock gate that then drives copies of its root buffer
  takes ``CLOCK_GATE_STRONG_CELL`` (ICGx8DC, SLVT).
* ``macro_clock_attach.tcl`` with ``MACRO_CLOCK_PIN_BUFFERS = 1`` (the tile
  only): one buffer a memory clock pin, halfway between its twin leaf
  buffer and the pin.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Try
     - SS worst, ps
     - TT worst, ps
     - FF worst, ps
     - Over 40 ps
   * - flow at a8b8ee4
     - 56.48
     - 50.54
     - 53.17
     - 79 SS, 16 TT, 14 FF
   * - 1: port buffer, limit 6 with dummy loads (3 rounds, 50 nets),
       memory buffers beside their twins
     - 40.50
     - 37.32
     - 39.07
     - 3 SS (the inputs on ``lane[1].lane_clk``, an ICGx4 driving three
       copies of its root buffer)
   * - 2: limit 5 (4 rounds, 71 nets), strong gate where it drives copies
       (5 gates), memory buffers halfway
     - 34.25
     - 29.32
     - 30.39
     - none

In try 1 the next pins were a memory buffer's output wire (39.9 ps at SS
into ``rclk``, 16 um from its buffer beside the twin) and a trunk leaf input
at 38.8 ps at SS and 39.1 ps at FF. Try 2 is the flow at fe63db0. Its
flow report gave setup +71.5 ps and hold +10.0 ps (the flow at a8b8ee4:
+67.5 and +9.0), 42,293 cells and 57.1% utilisation (56.8%), and detailed
routing ended with 0 violations.

Sign-off
--------

The run of ``make signoff`` started at fe63db0 found the tile's flow up to
date (its content fingerprint was written by hand after the tries, whose
last one is that commit's flow) and ran the split ECO, the tile's views and
its whole sign-off:

* ``signoff run signoff/gemm_tile.toml``: SIGNOFF PASS, 29 passed. Setup
  +69.9 ps at SS, hold +11.4 ps at FF and +36.3 ps at SS, the same in func
  and in shift; shift setup +1.12 ns at SS. Clock arrival 178.4 ps at SS
  (138.9 TT, 122.5 FF), skew 41.4 ps, clock pin slew 25.9 ps at TT. Cell
  area 5,149.1 um2, utilisation 57.1%, IR drop 0.41%, power 61.7 mW,
  0 router violations, DRC and LVS passed, mutants 29 of 30 and 19 of 20.
* ``make clock-slew LEVEL=gemm_tile``: passed, 5,918 clock network pins,
  worst 34.33 ps at SS (``clkbuf_0_bank[0].bank_clk/A``), 29.34 ps at TT,
  30.39 ps at FF, the same in both modes. ``make clock-slew-fault`` (a limit
  of 15 ps) failed the check as it must, with 5,619 pins over at SS.
* ``make scan-shift LEVEL=gemm_tile``: 8 of 8 chains (575 to 576 stages).
* ``make clock-layers LEVEL=gemm_tile``: failed, 17 of 118 trunk nets off
  M5 and M6 beyond the allowance, 89.4% of trunk wire on them (9 of 54 and
  89.3% on the layout before). The split trunks doubled the count of trunk
  nets; the cause of the wire off the layers is that of
  ``runs/clock_layers_cause.rst``.

The top's rebuild on these views stopped at its tree step in that run: the
slew repair after hold repair ended with RSZ-3006 (a buffer before a held
delay cell on ``u_weight_fifo/gen_macro[3].u_sram/_101_``). f942119 lets
the delay cells that share a net with other loads go when that happens;
the tree step then completed with 1,113 of 1,628 delay cells let go and
20 of them swapped by the repair.

.. image:: img/gemm_tile_clock.png
   :width: 600
   :alt: the routed tile's clock wiring over its six memories

The picture (``make tile-clock-image``, on the split database of that run)
shows the tile's clock wiring alone over the memories' outlines.

Stage times of that run (``build/signoff_all/times.log``)::

   tile-eco-split   0:14:15   tile-rc        0:01:19   tile-views   0:01:42
   tile-signoff     0:17:54   top-synth      0:01:09   top-floorplan 0:01:48
   top-place        0:06:22   top-cts        0:05:40 (FAILED)
   scan-shift-gemm_tile 0:01:36   clock-slew-gemm_tile 0:00:32
   total 0 h 36 min

The top on the tile's present views
-----------------------------------

The run of ``make signoff`` started at f942119 (the tile's and the top's
content fingerprints written by hand: the tile's flow was that of fe63db0
apart from comments, and the top's synthesis, floorplan and placement were
those of fe63db0, whose inputs for those steps f942119 leaves alone; the
top's tree step was the one run by hand at f942119) routed the top with
0 violations after 36 detailed-route iterations (its route stage took
2 h 3 min, 15:40 to 17:44 UTC) and went on into the top's ECO. It had not ended when this record was written, so
the top has no sign-off on these views yet.

On the top's routed base database of that run (before its ECO and hold
pass), extracted by ``signoff run signoff/shingle_gemm.toml --only
parasitics -D results=.../base``, ``make clock-slew LEVEL=shingle_gemm``
failed in every mode and corner:

========  ==========  =====================================  ===========
corner    pins over   worst                                  ps
========  ==========  =====================================  ===========
SS        192         ``clk_trunk_33/A``                     82.19
TT        99          ``clk_trunk_33/A``                     79.52
FF        89          ``clk_trunk_33/A``                     79.10
========  ==========  =====================================  ===========

Both modes read the same. At SS, 25 of the 192 are over 60 ps, which the
sign-off command's electrical check reports under the top's pending row; the
other 167 it passes. By kind at SS: 48 leaf buffer inputs of the top
region's register tree, 33 buffer inputs of the result buffer's gated
trees, 24 inputs of the top's leaf splits, 43 inputs and 8 outputs of trunk
and tree buffers, 17 pins of the ``clk_reg`` tree, 6 inputs of the tile
clock pin buffers, 8 pins of memory clock buffers, 3 delay buffers and
2 dummy loads. The top's clock
tree was not changed in this work; these are listed as a known issue.
