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

To be filled from the run of ``make signoff`` started at fe63db0.
