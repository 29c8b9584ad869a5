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
VDD, VSS                                       M9 straps across the L-shape               69
============================================== ========================================== ====

The counts are those of the release 1.2 layout and its pin order (run 31, commit 6860d04), with 34 VDD and
35 VSS straps.

The block routes its signals on M1 to M7. M8 and M9 carry only its power. The port registers sit beside their
pins. The chip's side of each port, its wires across the die to the TLB units included, must fit within the port
delays of the specification, which for the TLB channels are 590 ps in and 530 ps out of the 1,176 ps cycle.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, 2 um wide on a 6 um pitch with VDD and VSS alternating, across the
whole L-shape. The block is signed off for static drop from those pins: fed over every M9 strap, the release 1.2
layout drops 1.03% on VDD and 2.29% on VSS at the typical corner (run 31, commit 6860d04), against 3% per rail. The
chip's drop from its bumps to the M9 straps adds to this, and the chip must keep the sum within its own budget.

The figures below estimate the whole drop, the block's and the chip's together, for an assumed bump plan: a
square array of 16 um bumps at a 40 um pitch, centred on the die, with VDD and VSS alternating in a
checkerboard and each bump feeding every M9 strap of its net under its pad. They rest on that assumption and on
the macros' estimated powers, and the analysis must be repeated with the chip's real bump plan. The points are
written by ``scripts/power_sources.py`` in either phase of the checkerboard. The array rows are estimates of
earlier layouts, the block's of the layout of runs 15 and 17 (commit 791dd35, before release 1.0) and the speed
grade's of its release 1.1 layout (run 23). Those layouts have the outline and M9 grid of release 1.2, which keeps
the outline of releases 1.0 and 1.1, but the estimates were not repeated on the release 1.2 layouts.

============================================ ======= ======= ===================================================
Feed                                         VDD     VSS     worst point
============================================ ======= ======= ===================================================
M9 supply pins (sign-off, run 31)            1.03%   2.29%   level-1 macros on the east edge
40 um array, phase 0 (run 15)                3.37%   4.95%   south-east level-1 data macro, for VSS
40 um array, phase 1 (run 17)                3.79%   3.44%   south-east level-1 tag macro, for VDD
speed grade, M9 supply pins (run 31)         1.21%   2.68%   level-1 macros on the east edge
speed grade, 40 um array, phase 0 (run 23)   3.88%   5.74%   south-east level-1 data macro, for VSS
speed grade, 40 um array, phase 1 (run 23)   4.39%   3.97%   south-east level-1 tag macro, for VDD
============================================ ======= ======= ===================================================

The speed grade's rows take its macro powers scaled by 1000/850, and its array rows come from its release 1.1
layout of run 23 with the points of ``scripts/power_sources.py`` added to its sign-off configuration, the drop check
alone.

In both phases of those estimates the level-1 macros on the east edge are the worst points, because the east
stack is the part of the block farthest from the bumps of one rail or the other. A bump plan that places a bump of
each rail over the east stack, or a finer pitch there, keeps the whole drop near the block's own.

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

Invalidation with MERGE_DISABLE set (metal-only ECO levels only):

1. Write CTRL with ENABLE = 0, keeping MERGE_DISABLE = 1 and CACHE_ENABLE as it is.
2. Perform the invalidation as above. INV_BUSY falls once the walks started in place of joins have ended.
3. Write CTRL with ENABLE = 1 again.

With intake running and MERGE_DISABLE at 1, INV_BUSY also waits for every walk that a miss starts in place of a
join, and under traffic that would merge it may not fall at all.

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
- ``core_clk`` at 850 MHz and ``cfg_clk`` at 100 MHz, asynchronous to each other, and both at 100 MHz during scan
  shift, with a clock tree that takes each clock pin of the block as a sink with the insertion delays given under
  Timing at the chip.
- ``core_rst_n`` and ``cfg_rst_n``, asserted at any time and released while their clocks run, and ``scan_en`` held
  low in functional operation.
- The chip's side of every port within the specification's port delays: TLB channels 590 ps in and 530 ps out, the
  AXI port 470 ps, and the register port 4.5 ns.
- VDD and VSS to every M9 strap of the block, with the drop from the bumps to the straps kept within the chip's
  own share, since the block's 1.03% and 2.29% add to it (see Supply and IR drop).

Hand-off views
--------------

``make views`` writes the views of the frozen database (``build/hoopoe_ptw/final``) into
``build/views/hoopoe_ptw/``, and ``make eco-views`` writes those of the ECO database (``build/hoopoe_ptw_eco/final``)
into ``build/views/hoopoe_ptw_eco/``, with the revised kit's Liberty and extraction rules. The views are built, not
committed. Each folder holds a MANIFEST with the commit at which the views were written and the checksums of the
database's final odb, DEF and GDS, of the kit settings and of every view. The views of release 1.2 were built and
checked by run 31, a ``make signoff`` of commit 6860d04, in which the ECO database equals the frozen one cell for
cell (0 of 55,910 standard cells changed, with the same final DEF and netlist) and is timed with the revised
views. The figures of the views, the sign-off and the power comparison in these notes come from that run, unless
a figure names another.

==================== ========================================= =================================================
View                 File                                      Contents
==================== ========================================= =================================================
layout               ``hoopoe_ptw.gds``                        the final layout with the cells' layouts merged; the
                                                               fake macros stay empty cells
abstract             ``hoopoe_ptw.lef``                        one CLASS BLOCK macro of 208.008 x 129.600 um with
                                                               every pin and each layer's obstructions over the
                                                               L-shape
netlist              ``hoopoe_ptw.v``                          the routed netlist, with scan chains, clock trees,
                                                               repair buffers and fill cells
parasitics           ``hoopoe_ptw_SS.spef``, ``_TT``, ``_FF``  extracted from the final layout, one file a corner
timing models        ``hoopoe_ptw_func_SS.lib`` to             one cell ``hoopoe_ptw`` for each mode (``func``,
                     ``hoopoe_ptw_scan_FF.lib``                ``scan``) and corner (SS, TT, FF)
constraints          ``hoopoe_ptw_func.sdc``,                  each mode's constraints as the timer read them, in
                     ``hoopoe_ptw_scan.sdc``                   ps, with nothing sourced
pin order            ``hoopoe_ptw_pins.csv``                   every pin with its direction, use, edge, layer,
                                                               order along the edge and position
==================== ========================================= =================================================

Each timing model is written in a session with its own corner and mode alone, because with several corners loaded
every model would take the slow corner's clock to output. The models are written from copies of the constraints
without ``set_driving_cell``, so that no arc holds the drive of a cell that the chip does not place. ASAP7 has one
set of extraction rules, so the three SPEF files of one database hold the same parasitics. The ECO's are extracted
with the revised rules, which raise the capacitance of M1 to M7 by 12%.

The pin order names the edges west, north, notch west (the notch's west side), notch south, east and south. The
order counts from 1 at the west end of a horizontal edge and at the south end of a vertical one. The position is
the centre of the pin's shape in um from the die's lower-left corner. VDD and VSS have one row for each M9 strap,
with the edge ``area``, counted from the west.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` and ``make check-eco-views`` compare each view with the database that it comes from. Any
mismatch, and any input that cannot be read, fails them. The check was seen to fail on an abstract with the pin
``tlb_req_valid`` deleted, on an SS model with the setup of ``axi_arready`` raised by 10 ps, and on a layout with an
M4 shape in the notch, and on the abstract as the tool writes it, with the notch obstructed. The figures below
are from both targets in run 31 (commit 6860d04), on the release 1.2 views.

============== ================================================ =========================== ===========================
View           Checked against the database                     Frozen database             ECO database
============== ================================================ =========================== ===========================
layout         one top cell ``hoopoe_ptw``, extent equal to the pass                        pass
               die, nothing in the notch but the die-area
               rectangle
abstract       every pin's name, direction, use, layer and      451 pins, pass              451 pins, pass
               shapes against the final DEF, size against the
               die; obstructions: none in the notch or in a
               pin's clearing, M1 to M9 covered
netlist        port names and directions against the DEF's pins 449 ports, pass             449 ports, pass
constraints    read back alone, every name matched, no          setup 74.3 ps, hold 28.0 ps setup 62.9 ps, hold 31.5 ps
               unconstrained endpoint, unclocked register or    (``func``, SS)              (``func``, SS)
               loop; clock periods and uncertainties equal to
               the level's sign-off limits
timing models  corner conditions, pins and supply pins against  widest gap 0.51 ps          widest gap 0.49 ps
               the DEF, every arc against the block's own
               timing at the same corner and mode, within 2 ps
               or 0.5%
parasitics     read by the timing check, not compared with the  not compared                not compared
               sign-off's own extraction
pin order      every row against the order that the final DEF   449 pins, 69 straps         449 pins, 69 straps
               gives
============== ================================================ =========================== ===========================

Each ``func`` model holds 1,650 arcs and each ``scan`` model 1,682, and all were compared.

The block's own timing for that comparison is taken from the database with the corner's SPEF and the model's
constraints, every port delay set to 0 against its clock at the clock pin and no clock uncertainty. It covers the
setup and hold of every input, the clock to output of every output, early and late, and each clock's insertion
delay to its earliest and latest register or macro. The arcs of minimum period and pulse width are not compared.
Each output pin of a model has the capacitance of the block's own wire from its driver to the pin (at most
0.26 fF on the frozen database and 0.30 fF on the ECO's, both on ``reg_rdata[17]``), and the timer adds it to the
load that the chip puts on the pin, so the model's clock to output is looked up at the constraints' 4 fF plus that
capacitance.
The layout's DRC and LVS and the netlist's equivalence with the RTL are the sign-off's checks, on the same files.

Timing at the chip
~~~~~~~~~~~~~~~~~~

The models' arcs count from an ideal clock edge at the block's clock pin, with no input transition, port delay or
clock uncertainty, which the chip adds. Setup and hold include the block's 5% OCV. Clock to output and the clock
insertion delays leave it out, so the chip must derate the block's instance by 5% early and late as it derates
its own cells. The figures below are the frozen database's and include it. The ECO's models differ from them by
up to 26.8 ps (the clock to output of ``axi_rready`` at SS), from the raised capacitance, so the ECO database is
timed with its own views.

========== ====== ===================== ==========================
Clock      Corner Earliest register     Latest register or macro
========== ====== ===================== ==========================
core_clk   SS     193.6 ps              304.1 ps
core_clk   TT     139.7 ps              221.6 ps
core_clk   FF     109.3 ps              175.2 ps
cfg_clk    SS     53.4 ps               66.1 ps
cfg_clk    TT     39.2 ps               49.7 ps
cfg_clk    FF     31.0 ps               40.5 ps
========== ====== ===================== ==========================

The specification's port delays count from the mean clock arrival at the block's port registers. The chip meets
them when its own registers at the far side of each port are clocked at that arrival, which means that its clock
tree must take each clock pin of the block as a sink with the insertion delay above. The worst arcs of each
interface at SS are:

=================== ============ ============ ===================== =====================
Ports               Setup        Hold         Clock to output, late Clock to output, early
=================== ============ ============ ===================== =====================
``tlb_`` inputs     122.0 ps     179.8 ps
``tlb_`` outputs                              520.6 ps              341.4 ps
``axi_`` inputs     283.4 ps     172.5 ps
``axi_`` outputs                              678.3 ps              345.4 ps
``reg_`` inputs     770.9 ps     12.5 ps
``reg_`` outputs                              376.7 ps              180.5 ps
=================== ============ ============ ===================== =====================

Both resets are asserted asynchronously and released through synchronizers inside the block. The models give
each reset's release a setup to its clock pin with the clock's latency counted (``core_rst_n`` -199.5 ps and
``cfg_rst_n`` -60.3 ps at SS), whereas the block's own constraints bound only the release's spread over its
synchronizer, to one period without clock latency.

The ``scan`` models time ``scan_in`` and ``scan_out`` at the 10 ns shift clock, chains 0 to 6 on ``core_clk`` and
chain 7 on ``cfg_clk``. In the ``func`` models ``scan_in`` has no arc and ``scan_out`` has a clock to output that the
functional mode does not use. ``scan_en`` has no arc in either mode, since each mode holds it constant, so the chip
must settle it before a mode starts.

The abstract's only supply pins are VDD (USE POWER) and VSS (USE GROUND), 34 and 35 straps on M9, and the models'
power pins have the same names. Their drop is given under Supply and IR drop.

Outline and notch
~~~~~~~~~~~~~~~~~

The block is a rectangle of 208.008 by 129.600 um less its north-east corner, a notch of 52.002 by 43.200 um in
which the I/O mesh station is placed. The abstract gives this rectangle as its SIZE, because LEF has no other
outline, but its obstructions follow the L-shape. Every layer from M1 to M9 is obstructed over the whole L-shape,
and nothing is obstructed in the notch on any layer. The GDS has no shape in the notch.

The 123 AXI pins stand 0.096 um inside the notch's edges: 48 on M4 along its west edge and 75 on M5 along its
south edge. Every signal pin lies in a clearing of its layer's widest spacing (0.072 um on M4 and M5) that runs
out to the nearest side of the outline, so a wire from the notch or from beyond the west and south edges reaches
the pin on its own layer without crossing an obstruction. The M9 supply pins are left open, with the obstruction
beside them. The obstructions are rewritten by ``scripts/shape_abstract.py`` from the abstract that the
place-and-route tool writes and from the final DEF's die area, and ``make check-views`` checks both levels'
abstracts for an empty notch, clear pins and full cover.

Before release 1.0 the abstract was tried at a throwaway top that holds only the block and six nets from the
top's edges to ``tlb_req_valid``, ``tlb_req_flit[0]``, ``axi_araddr[0]`` and ``axi_araddr[39]`` (notch west
edge), ``axi_arready`` and ``axi_rvalid`` (notch south edge), routed on M2 to M7 with detailed routing.

============================== ======================== =============================================
Abstract                       Global routing           Detailed routing
============================== ======================== =============================================
as written by the tool         overflow of 2 (notch     10 violations, 9 shorts and 1 spacing fault,
                               obstructed)              all between the AXI nets and the block
with shaped obstructions       no overflow              no violation, all six nets routed
============================== ======================== =============================================

The trial did not model the mesh station's own blockages or the chip's routing around it, and it was not repeated
with the release 1.2 abstract, whose obstructions are shaped by the same script and pass the same check.

Release 1.2
-----------

Release 1.2 revises the RTL of both grades in two release rules. A released waiter gives its waiter slot back and
its continuation takes one again in its walk's toggle bank, and a table descriptor leaves a walk's lists in place
when every waiter on them shares the walk's page. Nothing changes at the ports or registers.

The block takes its outline, its 451 pins with their order along each edge, and its 19 macros from a slot
generated from release 1.1's floorplan (run 29), and the speed grade takes them from the block. The die is
therefore release 1.1's, 208.008 by 129.600 um, and every pin stands on the edge, layer and place that release 1.1
gives it. The floorplan check holds the block's placed layout to the slot and the speed grade's to the block's, and
in run 31 each found 449 of 449 signal pins, the pin order of 4 of 4 sides and 19 of 19 macros as in its slot. The
supply pins stay 34 VDD and 35 VSS straps on M9, and every view keeps its form. A chip that placed release 1.1 can
keep the block's place, pin order and wires. It must still take the release 1.2 abstract, netlist, parasitics,
timing models and GDS, because the layout inside the outline has changed.

Every input but the two clocks drives a single buffer inside the block, which repair keeps (run 30), and the
port buffer item of the sign-off's electrical check passed at both grades in run 31. The figures of the sections
below come from run 31 (commit 6860d04) unless a figure names another run.

What the chip sees is the translation rate after a cold start. With empty walk caches, after a core reset, a
remap or an invalidation, misses that interleave pages under one walk now come back at 1.97 to 2.00 translations
per cycle when their walks' descriptors return (1.969 in the case after an invalidation, run 31), where release
1.1 gave 0.95 to 1.66 in the same cases. One case stays at
one translation per cycle: a walk's own page whose misses interleave with those of pages that share only the
upper levels, in step with the walk's bank toggle (specification, Throughput). The TLB receivers need the same
room as before to take two translations per cycle.

Speed grade
-----------

``hoopoe_ptw_fast`` is the block closed with ``core_clk`` at 1.0 GHz. It has the same RTL, top module and
testbench as ``hoopoe_ptw``, and it is built on the kit revision's views, which ban the fractional-drive inverters
and every SLVT flip-flop and clock gate and raise the capacitance of M1 to M7 by 12%. It uses LVT, RVT and SLVT
cells, SLVT for combinational cells only. It takes the block's floorplan as its slot, so that it fits where the
block fits and connects to the same wires at the chip.

Views
~~~~~

``make BLOCK=hoopoe_ptw_fast views`` writes the grade's views from its final database
(``build/hoopoe_ptw_fast/final``) into ``build/views/hoopoe_ptw_fast/``, with the revised kit's Liberty and
extraction rules, and ``make BLOCK=hoopoe_ptw_fast check-views`` checks them against that database as described
under Checks on the views. The files have the block's names and kinds, and each describes the cell
``hoopoe_ptw``. The Liberty libraries are named after the level (``hoopoe_ptw_fast_func_SS`` to
``hoopoe_ptw_fast_scan_FF``), so that a chip can tell the grades apart. The ``func`` constraints give ``core_clk``
a period of 1,000 ps, and the bounds that follow the period (the crossings between the clocks and the release of
``core_rst_n``) are written as 1,000 ps too, so the file needs no variable from the chip.

The figures in this section come from run 31 (commit 6860d04), whose own checks ran
``make BLOCK=hoopoe_ptw_fast views check-views`` on the grade's layout of 57,058 standard cells whose checksums the
MANIFEST holds. The block's figures beside them come from the block's views of the same run.

============== =================================================================================================
View           Check on the speed grade's views
============== =================================================================================================
layout         pass, 208.008 x 129.600 um, nothing in the notch
abstract       451 pins, pass; the same file as the block's abstract, byte for byte
netlist        449 ports, pass
constraints    ``core_clk`` 1,000 ps in ``func`` and 10 ns in ``scan``, as the limits give; read back alone, setup
               63.8 ps and hold 33.1 ps (``func``, SS)
timing models  widest gap 1.00 ps over 1,650 arcs in each ``func`` model and 1,682 in each ``scan`` model
pin order      449 pins, 69 straps; the same file as the block's pin order, byte for byte
============== =================================================================================================

The check failed on three bad copies of the grade's release 1.1 views: with the ``func`` constraints as the
writer of release 1.0 writes them for this level, which leaves ``core_clk`` at 1,176.47 ps (one fault), with
``tlb_req_flit[0]`` and ``tlb_req_flit[1]`` swapped in the pin order (two faults), and with the block's SS ``func``
model in place of the grade's (1,471 faults).

A timing model states no clock period. The grade's release 1.1 SS ``func`` model written with ``core_clk`` at
1,176.47 ps differed from the one at 1,000 ps only by 0.0001 ps in the minimum period of ``core_clk``, so the
period reaches the chip through the constraints alone. A model's minimum period for a clock is the period less
the setup slack of its own constraints at that corner, uncertainty included.

Clocks
~~~~~~

======================================== ======================= =======================
Clock                                    ``hoopoe_ptw``          ``hoopoe_ptw_fast``
======================================== ======================= =======================
``core_clk`` period (``func``)           1,176.47 ps (850 MHz)   1,000 ps (1.0 GHz)
``core_clk`` uncertainty                 35 ps setup, 8 ps hold  35 ps setup, 8 ps hold
``cfg_clk`` period                       10 ns                   10 ns
``cfg_clk`` uncertainty                  300 ps setup, 8 ps hold 300 ps setup, 8 ps hold
scan shift, both clocks                  10 ns                   10 ns
minimum period of ``core_clk``, SS model 1,102.2 ps              933.1 ps
setup slack at SS, sign-off              +86.2 ps (run 31)       +66.8 ps (run 31)
hold slack, sign-off                     +10.4 ps (run 31)       +11.8 ps (run 31)
======================================== ======================= =======================

The uncertainty stays 35 ps, which is 3.5% of the grade's cycle against 3.0% of the block's.

Timing of the grade at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays of the specification are the same in ps for both grades (TLB channels 590 ps in and 530 ps out,
AXI port 470 ps, register port 4.5 ns), since the wires across the die are the same. The chip's side of each port
keeps its time, and the block's side of each ``core_clk`` port has 176.47 ps less. The chip's clock tree must take
the grade's clock pins as sinks with the grade's insertion delays, which are later than the block's by up to 28.8 ps:

========== ====== ========================= ========================= ========================= =========================
Clock      Corner Earliest register,        Earliest register,        Latest register or        Latest register or
                  ``hoopoe_ptw``            ``hoopoe_ptw_fast``       macro, ``hoopoe_ptw``     macro, ``hoopoe_ptw_fast``
========== ====== ========================= ========================= ========================= =========================
core_clk   SS     193.6 ps                  222.3 ps                  304.1 ps                  314.6 ps
core_clk   TT     139.7 ps                  161.5 ps                  221.6 ps                  228.3 ps
core_clk   FF     109.3 ps                  127.0 ps                  175.2 ps                  181.0 ps
cfg_clk    SS     53.4 ps                   57.2 ps                   66.1 ps                   70.3 ps
cfg_clk    TT     39.2 ps                   42.3 ps                   49.7 ps                   52.4 ps
cfg_clk    FF     31.0 ps                   34.0 ps                   40.5 ps                   42.5 ps
========== ====== ========================= ========================= ========================= =========================

The worst arcs of each interface, as the ``func`` models state them with the block's 5% OCV and a 4 fF load on
each output, are:

=================== ======================== ======== ======== ======== ======== ======== ========
Ports               Arc                      SS,      SS,      TT,      TT,      FF,      FF,
                                             block    grade    block    grade    block    grade
=================== ======================== ======== ======== ======== ======== ======== ========
``tlb_`` inputs     setup                    122.0    21.0     69.7     13.5     43.9     14.1
``tlb_`` inputs     hold                     179.8    205.2    133.6    146.9    109.4    115.4
``tlb_`` outputs    clock to output, late    520.8    537.0    357.1    373.9    264.0    281.2
``tlb_`` outputs    clock to output, early   341.3    350.3    241.8    250.6    185.0    193.3
``axi_`` inputs     setup                    283.4    106.3    180.5    69.8     133.3    54.0
``axi_`` inputs     hold                     172.6    175.9    127.7    127.4    103.2    107.9
``axi_`` outputs    clock to output, late    678.6    610.1    475.8    442.0    360.4    348.2
``axi_`` outputs    clock to output, early   345.3    343.7    246.1    247.6    190.0    192.3
``reg_`` inputs     setup                    770.9    725.5    508.3    478.1    364.9    344.2
``reg_`` inputs     hold                     12.5     18.1     13.2     15.8     12.7     14.8
``reg_`` outputs    clock to output, late    376.9    307.3    248.5    207.6    176.0    151.5
``reg_`` outputs    clock to output, early   180.4    194.8    126.5    136.0    95.0     102.3
``core_rst_n``      setup                    -199.5   -179.9   -149.1   -140.1   -118.5   -114.2
``cfg_rst_n``       setup                    -60.3    -68.9    -42.6    -47.7    -32.9    -36.1
=================== ======================== ======== ======== ======== ======== ======== ========

All figures are in ps. The models state each arc within 1 ps of their layouts' own timing, so the block's figures
here differ from those under Hand-off views by up to 0.3 ps. The grade's output buffers are fixed beside their pins
(run 25), so no output of the grade is driven from more than 0.37 fF of its own wire (``reg_rdata[3]``),
against 0.26 fF in the block. The models carry that wire as the pin's capacitance, as described under Checks on
the views.

Supply, drop and leakage
~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the macros are accessed 1000/850 times as often, so the drop analysis of the grade scales the
specification's macro powers by that ratio: 4.12 mW per 256-word macro, 1.76 mW per 64-word macro and 5.88 mW per
1R1W, against 3.5, 1.5 and 5 mW. The limit stays 3% per rail, from the same M9 supply pins.

=============================== ========================== ==========================
Figure                          ``hoopoe_ptw``             ``hoopoe_ptw_fast``
=============================== ========================== ==========================
static drop at the M9 pins, VDD 1.03% (run 31)             1.21% (run 31)
static drop at the M9 pins, VSS 2.29% (run 31)             2.68% (run 31)
power at TT, sign-off           117.5 mW (run 31)          138.1 mW (run 31)
leakage at SS                   2.62 mW                    2.96 mW
leakage at TT                   2.46 mW                    2.52 mW
leakage of the cells at SS      0.17 mW                    0.51 mW
power at TT, workload           62.6 mW                    73.6 mW
=============================== ========================== ==========================

The sign-off's power and drop add the specified macro powers to the macros' Liberty views, scaled for the grade.
The leakage and workload rows come from ``make power-compare`` in run 31, which runs the testbench's workload on
each final netlist at its own clock and takes the macros' Liberty views alone, so they leave out the macro powers
that the drop analysis adds. Leakage is mostly in the macros, whose views are typical only. The grade's standard
cells leak 0.51 mW at SS against the block's 0.17 mW, from its SLVT cells (7.34% of its final instances) and its
larger share of LVT cells. Under Supply and IR drop, the estimate of the whole drop for an assumed bump array,
made on the earlier layouts named there, gives the grade 0.5 to 0.8 points more than the block on the worst rail
of each phase (5.74% and 4.39%), so a chip that takes the grade has less of its budget left for the bumps than
one that takes the block.

What stays the same
~~~~~~~~~~~~~~~~~~~

The grade fits the block's slot. Its die is the block's rectangle of 208.008 by 129.600 um less the notch of
52.002 by 43.200 um, and its GDS has no shape in the notch. Its abstract is the block's file byte for byte, with the
same pins on the same layers and places, the same obstructions, and VDD and VSS as 34 and 35 straps on M9. Its pin
order is the block's file byte for byte, so the edges under Pins and edges and the order along each edge hold for
both grades. The register sequences, the clock and reset rules and what the chip supplies are the block's, with
``core_clk`` at 1.0 GHz in place of 850 MHz.

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of both grades and adds two metal-only ECO levels that carry
CTRL bit 2, MERGE_DISABLE. It also changes the register port's handshake with the core at a core reset: a
crossing access is acknowledged only if the core stayed out of reset from its request until ``reg_ack``, and is
otherwise performed again once the core is out of reset, and the counter snapshot is cleared as the core leaves
reset (interface, Resets). The ports, registers, outline, pins, pin order and macros of the base levels are
release 1.2's. The abstract and the pin order written from the spare layouts equal release 1.2's byte for
byte at both grades (runs 37 and 41), so a chip that placed release 1.2 keeps the block's place, abstract, pin order and
wires. It takes the new netlist, parasitics, timing models and GDS of the base levels, because the spares change
the layout inside the outline.

Release 1.3 is commit 29f92a6. Its five levels were signed off together at the release bars in one ``make
signoff`` (run 42): the block, the speed grade and both metal-only ECOs pass, and the kit-update ECO fails only the
two checks that cannot run on an ECO that changes no cell, for which the project's own count stands in (README,
Open items). The abstract and pin order of all five levels equal release 1.2's byte for byte.

Release 1.3 can perform a crossing access a second time after a core reset shorter than one ``cfg_clk`` period
that starts within about one ``cfg_clk`` period after the access's ``reg_ack``: a CTRL write's enables are set
again in the core, and an INV_COMMAND write's invalidation runs again. The repeat of a SNAPSHOT write or a
counter read shows at no port. A chip that holds ``core_rst_n`` low for at least two ``cfg_clk`` periods, or whose
last access before a core reset is a counter read, as in the sequence for a core reset alone under Register
sequences, does not meet it. The RTL after release 1.3 (commit effb874) mends it: the core takes a
crossing request only after it has seen the request low since its reset (interface, Resets, states the rule). The
five levels rebuilt with the mend (runs 43 and 44, commit 883f850) keep the abstract and pin order of release
1.2 byte for byte at every level. They are release 1.4 (below).

Spare cells
~~~~~~~~~~~

Each grade holds 44 clusters on a grid over the whole core, both arms of the notch and the channels between the
macro rows included, each of two scan flops, nine LVT gates and a tie-high and a tie-low cell (572 cells, 1.16% of
the standard cells). Every register lies within 25 um of a cluster, and every ``cfg_clk`` register within 25 um of
a ``cfg_clk`` spare flop. The specification's Spare cells section gives the grid and the cells. The spares are tied
and fixed, their outputs are open, and their flops hang on the nearest leaf of their clock's tree outside the scan
chains, so they add clock load and leakage but no logic that the chip sees. A chip that adds its own spares can
leave the block's core out of its own spare plan.

Metal-only ECO of the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hoopoe_ptw_metal_eco`` is the kit-update ECO's layout with MERGE_DISABLE built from 45 spare cells (two flops,
35 gates and 8 buffers) and 27 moved pins (build of run 44), with no cell added, removed, resized or moved, fill included. It changes the
masks of M1 to M7 and V1 to V6 only. The sign-off's frozen check holds every base layer, the supply grid's V7, M8,
V8 and M9, the pins, the pin order and the outline to the kit-update ECO's layout. CTRL gains bit 2, MERGE_DISABLE,
reset 0, read back with the other bits (interface, Enables), and the integration sequence for an invalidation with
the bit set is given under Register sequences. Everything else at the ports is unchanged.

A chip that takes the metal-only ECO takes its GDS, netlist, parasitics and timing models again. Its abstract and
pin order are the kit-update ECO's byte for byte (runs 37, 41 and 44), since no pin, obstruction or supply strap moves, and its
constraints are the block's. ``make BLOCK=hoopoe_ptw check-metal-views`` writes and checks these views as for the other levels.

Metal-only ECO of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hoopoe_ptw_fast_metal_eco`` is the speed grade's layout with MERGE_DISABLE built from 47 spare cells (two flops,
38 gates and 7 buffers) and 6 moved pins, with no cell added, removed, resized or moved, and the same masks held as
in the block (build of run 44). It takes the grade's base layers as commit 883f850 builds them, in which the join and page-join
decisions and the allocation's mark are single nets; the grade built without them (run 38) could not take the
change in metal. A chip that takes it takes its GDS, netlist, parasitics and timing models again; its abstract,
pin order and constraints are the grade's.

Release 1.4
-----------

Release 1.4 mends the fault of release 1.3 given above. The core takes a crossing request only after it has seen
the request low since its core reset, so that an access whose ``reg_ack`` rose before a core reset has no effect
after it, however short the reset, and an access cut by the reset is still performed once the core is out of
reset (interface, Resets). Two registers sample the register side's core-reset synchronizer output directly,
``reg_ack`` and ``core_ready_registered`` (specification, Clocks and resets). Nothing else changes at the ports or
registers, and the register sequences are release 1.3's.

Release 1.4 is commit 87b94d2. Its five levels were signed off together at the release bars in one ``make
signoff`` (run 46): the block, the speed grade and both metal-only ECOs pass, and the kit-update ECO fails only the
two checks that cannot run on an ECO that changes no cell, for which the project's own count stands in (README,
Open items). The abstract and pin order of all five levels equal release 1.2's byte for byte, so a chip that
placed release 1.3 keeps the block's place, abstract, pin order and wires at every level. It takes the new
netlists, parasitics, timing models and GDS of all five levels, because the layouts inside the outline have
changed: the block's setup slack at SS is +82.1 ps and its hold at FF +6.6 ps, against +103.0 ps and +13.8 ps
at release 1.3, and the speed grade carries 61,570 standard cells, the hold buffers of a 20 ps margin after
routing among them. The metal-only ECOs take 45 spare cells in the block and 47 in the speed grade, as the
sections above give.
