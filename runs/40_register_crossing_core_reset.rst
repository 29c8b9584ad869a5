Run 40: the register crossing at a core reset, and the records of the five rebuilt levels
=========================================================================================

The register side completed a crossing access (a CTRL, INV_COMMAND or SNAPSHOT write, or a counter read) at the
``cfg_clk`` edge at which its two-flop synchronizer showed the core's acknowledgement. An acknowledgement raised
just before a core reset could still be in that synchronizer, and it stays high when ``core_clk`` is stopped in
the reset, because the core side clears it synchronously. Nothing on the register side learnt of the reset, so
``reg_ack`` rose while ``core_rst_n`` was low and the access was not performed again after it: a CTRL write of 3
read back 3 while CORE_ENABLED stayed 0 and ``tlb_req_credit`` stayed low. The core also cleared the counter
snapshot at every edge in reset, so such an edge could fall inside the setup and hold window of the edge that
loads ``reg_rdata``, which made the snapshot's crossing reason ("held stable between snapshot commands") false.

Fix (commit c356a47). The register side takes ``core_rst_n`` through a ``reset_sync`` of its own on ``cfg_clk``,
whose output falls at the assertion. Only ``reg_ack`` samples that output directly; the state, the request, the
start-up flag and the pending-invalidation bit follow ``reg_ack`` one edge later, and the other decisions use
its registered copy. A crossing in which the core is seen in reset is withdrawn and raised again once the
core's acknowledgement has fallen and the core is out of reset. The core holds the snapshot through its reset
and clears it at the first edge after it. The crossing entries give the new synchronizer to the core reset's
scheme and state when the snapshot can change. The MERGE_DISABLE patch was regenerated for the new line
numbers with the same changes.

Testbench (commit dc8bc92). The resets run asserts ``core_rst_n`` at every ``core_clk`` spacing from the request
of each kind of crossing access until a few cycles past its ``reg_ack``, with ``core_clk`` running and stopped
in the reset (384 points), and a watch fails any ``reg_ack`` that rises for a crossing access at a ``cfg_clk``
edge in core reset. Before and after:

=================================  ======================  ======================
Resets run                         RTL before c356a47      RTL of c356a47
=================================  ======================  ======================
failing points, CTRL write         35 of 96                0 of 96
failing points, INV_COMMAND write  36 of 96                0 of 96
failing points, SNAPSHOT write     36 of 96                0 of 96
failing points, MISSES read        35 of 96                0 of 96
core cycles of the run             (35,846 before the sweep) 307,886
Verilator, ten runs                18.9 s                  30.1 s
=================================  ======================  ======================

The failing points are the spacings 24 to 42 of every sweep, in each of which ``reg_ack`` rose during the reset.
On the released RTL a MISSES read returned the snapshot from before the reset at one point in the simulator and
at none in Verilator, so that half of the fault rests on the watch. The run's time-out was raised from 400,000
to 800,000 core cycles, since the run at 1.0 ns takes 376,773.

Function checks of the block on the new RTL and testbench (``make function``, four jobs beside five record runs):

::

    PASS  lock, design (14 of 14), coverage (3 of 3), bench (14 of 14), mutants (2 of 2)
    note: survivor 4 (all): rtl/ptw_registers.sv:229: 'state == Cross && reg_ack' inverted, in the logic of u_registers.inv_pending

Mutants 96.7% (29 of 30, at least 85) and 100% of the control mutants (20 of 20). The survivor inverts the clear
of the register side's pending-invalidation bit, which STATUS ORs into INV_BUSY. That bit is 1 only from the
INV_COMMAND write's first edge until one edge after its ``reg_ack``, and STATUS can be read only by a later
access, which starts after ``reg_ack`` has fallen, so no read sees it. The bit was already invisible in the
released RTL, where it cleared at the edge of ``reg_ack`` itself, and is listed as logic that serves no
function; the mutant is taken as equivalent by that reasoning, which no tool proved.

Build
-----

The five levels were built in the working tree at commit dc8bc92 with eight threads (the block and the
kit-update ECO on cores 0 to 7, the speed grade beside it on 7 to 14, then both metal-only ECOs). The grade's
placement first stopped: the timing-driven placement's repairs removed the inverter that drives the kept net
``u_core.u_walk_table.mrg_join``, and the kept-net step after it found no net. Commit b5951dc holds the kept
nets' drivers from the start of placement; the block, which keeps no nets, is unchanged by it.

===============================  ========================  ========================
Figure (flow)                    block                     speed grade
===============================  ========================  ========================
synthesis cells (FLOW-040)       44,611 (44,364 in run 38)  44,739
placed setup WNS                 +138.6 ps                 +46.8 ps (+22.5, run 39)
final SS setup                   +95.6 ps                  +54.5 ps (+53.6, run 39)
final FF hold                    +14.1 ps                  +12.9 ps
standard cells, final            57,513                    57,357 (58,143, run 39)
SLVT share, final                0.00%                     3.84% (11.34%, run 39)
design area, final report        13,889 um2                13,835 um2
===============================  ========================  ========================

The kit-update ECO again changed no cell and ends at +83.9 ps at SS. The metal-only ECOs' patches took two
rounds each: the first missed ``u_registers.cross_data[2]`` on 2 of 65,536 patterns, whose patterns then joined
the second round, which equals the patched netlist on three fresh sets.

::

    hoopoe_ptw_metal_eco:      Patch: 36 spares, 36 new nets, 11 loads moved
                               Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 348953 instances with fill
                               After SS: setup wns 36.5 ps, 0 endpoints failing; hold wns 35.6 ps
    hoopoe_ptw_fast_metal_eco: Patch: 42 spares, 42 new nets, 10 loads moved
                               Metal eco: 0 added, 0 removed, 0 resized, 0 moved, of 350556 instances with fill
                               After SS: setup wns 13.2 ps, 0 endpoints failing; hold wns 35.5 ps

Records
-------

Sign-off's slack and routing checks on this build (``--only``) put the block at +102.95 ps and +13.75 ps and the
grade at +64.6 ps and +10.9 ps, within the record's 2% of the period, but the wire length at +4.0% in the block
and -3.6% in the grade, and the excepted endpoints at 384 against 376, beyond it. The exceptions are the same 21, and the
sign-off's report does not list which endpoints were added. Each level's figures were therefore recorded by
``signoff run --only size,routing,slack,power,constrained,exceptions --record``, five runs side by side on three
cores each:

==========================  ===============  ===============  ===========  ==============  ========
Level                       setup (run 38/39)  setup now      hold now     wire length     power
==========================  ===============  ===============  ===========  ==============  ========
hoopoe_ptw                  +105.7 ps        +102.95 ps       +13.75 ps    455,171 um      117.82 mW
hoopoe_ptw_eco              +96.4 ps         +94.99 ps        +13.38 ps    455,171 um      117.95 mW
hoopoe_ptw_fast             +66.5 ps         +64.58 ps        +10.94 ps    437,282 um      138.52 mW
hoopoe_ptw_metal_eco        +66.3 ps         +63.36 ps        +13.37 ps    457,343 um      117.96 mW
hoopoe_ptw_fast_metal_eco   +39.5 ps         +37.88 ps        +10.47 ps    439,505 um      138.53 mW
==========================  ===============  ===============  ===========  ==============  ========

Every check passed but routing at the grade and its metal-only ECO, whose DRC tile ``tile21`` was killed by the
kernel for memory (exit -9) with the five runs and the function checks side by side; the figures were written
all the same. A run of the routing check alone on the grade then passed (5 of 5) with the same wire length. The
block's hold at FF in scan mode is now +13.75 ps, where run 38 left +1.1 ps.

Not run here: the full sign-off of each level, which the release run that follows makes from a clean clone.
