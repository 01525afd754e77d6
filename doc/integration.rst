================================
Shingle-GEMM integration notes
================================

``shingle_gemm`` is delivered as a hard macro, to be placed as a strip between
the shared-memory fabric on its north long edge and the vector unit on its
south long edge. It contains eight placements of the hardened tile
``gemm_tile``. The outline is 939.8 × 151.7 µm, derived at RTL freeze from
tiles of 107.352 × 128.52 µm. The block uses every metal layer up to
M9, so no chip routing may cross it.

Views
=====

.. table:: Delivered views

   =====================  ======================  =====================================
   View                   ``shingle_gemm``        ``gemm_tile``
   =====================  ======================  =====================================
   GDS                    yes                     yes
   LEF abstract           yes                     yes
   Liberty                SS (aged) and FF        SS (aged) and FF
   gate-level netlist     yes                     yes
   SPEF                   SS and FF               SS and FF
   SDC                    func and shift          func and shift
   routed database        yes                     yes
   =====================  ======================  =====================================

Each Liberty view holds one corner, and its arcs include no driving cell on
the clock port. The grade script that derives
the long-life setup from the installed kit, and the per-layer report of the
clock nets, are delivered with the views. Timing figures that rest on the
typical-only SRAM views are estimates.

The tile views are needed where the chip flattens ``shingle_gemm`` for timing
or IR analysis. The tile's abstract blocks M1 to M6, its supply pins are its
M6 straps, and the top's M7 straps land on them. Its signal pins are on the
north edge (clock, reset, broadcast, activation writes and configuration), the
south edge (drain and ``bank_ready``), the west edge (``scan_en`` and
``scan_in``) and the east edge (``scan_out``). All eight placements are in R0.

Pins
====

The stream inputs and their ready outputs (``wt_*`` and ``act_*``) are on the
north edge above the west end of the block. The result stream (``res_*``) is
on the south edge below the west end. The clocks, the resets, the register
port and the scan ports are on the west edge. The east edge has no pins. The
pin layers are given in the LEF abstract, and every port with its clock is
listed in the interface document.

Clocks
======

The chip provides clk_core at 800 MHz and clk_reg at 100 MHz, asynchronous to
each other, at the west edge. In scan shift both run at 100 MHz. The port
budgets in the specification are taken from clk_core at the block's pin, so
the chip's registers on the stream ports must be clocked from a tree balanced
to that pin, and the block's insertion delay is in its Liberty view. The
transition at both clock pins must stay within the clock-net limit of the
specification.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each is
synchronized inside the block. Each must be held low for at least 16 cycles of
its own clock with that clock running, because every flop is reset
synchronously. Either reset may be asserted alone at any time, with the
outcomes given in the interface document.

Supply
======

The chip provides VDD and VSS pads on M9 at a pitch of 30 µm or finer for each
rail, over the whole block. The block's IR budget of 2% per rail is measured
from those pads, and the drop in the chip's grid and package above M9 is the
chip's own. The estimated power is 290 mW at TT.

Scan
====

The block has nine scan chains with one ``scan_en``. Chains 0 to 7 shift on
clk_core and chain 8 on clk_reg, and the chip's test controller must clock
each chain from its own clock. ``scan_en`` is 0 in functional operation.
