Hoopoe-PTW integration notes
============================

``hoopoe_ptw`` is one flat hard block with an L-shaped outline, a 1.6:1 rectangle less its north-east corner, in
which the I/O mesh station sits. The numbers and rules referred to here are stated in the Hoopoe-PTW
specification and the Hoopoe-PTW interface document.

Pins and edges
--------------

============================================== ========================================== ====
Ports                                          Edge                                       Pins
============================================== ========================================== ====
``tlb_req_*``, ``tlb_rsp0_*``, ``tlb_rsp1_*``  west, toward the TLB units                 230
``axi_*``                                      the notch's inner edges, facing the mesh   123
                                               station
``reg_*``, clocks, resets, ``scan_*``          south                                      96
VDD, VSS                                       M9 straps across the L-shape
============================================== ========================================== ====

The block routes its signals on M1 to M7. M8 and M9 carry only its power. The port registers sit beside their
pins. The chip's side of each port, its wires across the die to the TLB units included, must fit within the port
delays of the specification, which for the TLB channels are 590 ps in and 530 ps out of the 1,176 ps cycle.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, 2 um wide on a 6 um pitch with VDD and VSS alternating, across the
whole L-shape. The block is signed off for static drop from those pins: fed over every M9 strap, the final
layout drops 1.03% on VDD and 2.29% on VSS at the typical corner (run 17), against 3% per rail. The chip's drop from its
bumps to the M9 straps adds to this, and the chip must keep the sum within its own budget.

The figures below estimate the whole drop, the block's and the chip's together, for an assumed bump plan: a
square array of 16 um bumps at a 40 um pitch, centred on the die, with VDD and VSS alternating in a
checkerboard and each bump feeding every M9 strap of its net under its pad. They rest on that assumption and on
the macros' estimated powers, and the analysis must be repeated with the chip's real bump plan. The points are
written by ``scripts/power_sources.py`` in either phase of the checkerboard.

====================================== ============ ============ ===================================================
Feed                                   VDD          VSS          worst point
====================================== ============ ============ ===================================================
M9 supply pins (sign-off, run 17)      1.03%        2.29%        level-1 macros on the east edge
40 um array, phase 0 (run 15)          3.37%        4.95%        south-east level-1 data macro, for VSS
40 um array, phase 1 (run 17)          3.79%        3.44%        south-east level-1 tag macro, for VDD
====================================== ============ ============ ===================================================

In both phases the level-1 macros on the east edge are the worst points, because the east stack is the part of
the block farthest from the bumps of one rail or the other. A bump plan that places a bump of each rail over the
east stack, or a finer pitch there, keeps the whole drop near the block's own.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz and ``cfg_clk`` at 100 MHz, from sources that may be asynchronous. ``core_rst_n`` and
``cfg_rst_n`` are active low and asserted asynchronously. Each is synchronized inside the block, so its clock
must run while it is released. ``core_rst_n`` must also reset the interconnect's side of the AXI port. In scan
mode both clock pins take the 100 MHz shift clock and ``scan_en`` is 1. In functional mode ``scan_en`` is 0.

Register sequences
------------------

Start-up:

1. Release ``cfg_rst_n`` and ``core_rst_n`` with both clocks running.
2. Read STATUS until INIT_DONE is 1, which takes 256 core cycles after the release and the synchronizers' delay.
3. Write CTRL = 3. CORE_ENABLED rises and ``tlb_req_credit`` follows the credit rule.

Invalidation:

1. Write INV_CONTEXT, and for an invalidation by address INV_VA_LOW and INV_VA_HIGH.
2. Write INV_COMMAND = 1 (by context) or 2 (by address). The write is acknowledged when the core has taken it.
3. Read STATUS until INV_BUSY is 0. No translation of the old mapping leaves the block after that.

A context's table base may change only after an invalidation by context has completed. Software repeats an
invalidation whose completion it has not seen before a cfg reset.

Disable:

1. Write CTRL with ENABLE = 0. ``tlb_req_credit`` falls, and the misses already inside are answered.
2. Write SNAPSHOT and read MISSES, TRANSLATIONS and OUTSTANDING_READS, and repeat until one snapshot shows
   TRANSLATIONS equal to MISSES and OUTSTANDING_READS at 0. The block is then idle. This needs the TLB receivers
   to return credit. READS_IDLE alone does not show that the block is idle, since a walk has no read outstanding
   between its levels.

Core reset alone:

1. Disable the block and wait until it is idle, as above.
2. Assert and release ``core_rst_n``, which also resets the interconnect's side of the AXI port.
3. Read STATUS until INIT_DONE is 1, then write CTRL again, because a core reset clears the core's copies of the
   enables.

What the chip supplies
----------------------

- A TLB sender that registers ``tlb_req_credit`` at every edge and launches a flit only if that register held 1
  after the previous edge.
- A receiver for each response channel whose credit is a register that loads 1 only while the receiver, counting
  its state after the edge and its input register among its places, has room for at least three more flits. A
  receiver takes a flit every cycle only if that room holds while it passes flits on at full rate. With fewer
  places it is safe but slows its channel below the block's two translations per cycle.
- Flit and credit wires that cross the die in one cycle within the TLB budgets.
- An AXI4 interconnect that shares ``core_rst_n``, takes reads with 6-bit IDs (0 to 49) and up to 50 outstanding
  with distinct IDs, and returns each read as one beat, in any order, with RLAST set. It ties the AR fields that are
  not ports (ARLEN 0, ARSIZE 8 bytes, ARBURST INCR, and ARCACHE, ARPROT, ARLOCK and ARQOS as the system needs for
  non-secure page-table reads). The block never stalls the R channel.
- A register host that follows the four-phase handshake on ``cfg_clk``.
