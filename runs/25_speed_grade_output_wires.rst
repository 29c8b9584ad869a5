Run 25: the speed grade's output wires
======================================

Release 1.1's timing models of the speed grade give ten outputs more than 1 fF of the block's own wire between
the driver and the pin, at most 2.48 fF on ``axi_araddr[27]``, where the block has at most 0.31 fF. Both levels were
rebuilt to GDS from commit 17ed8d5 on four cores, and the grade's final DEF was release 1.1's byte for byte. The
wire of every output net was read with ``report_net`` on the final database with its SPEF, and it gave the same
figures as the pin capacitances of the models.

Cause
-----

No output is driven by its register. The register's inverted output goes through an inverter to the buffer that
placement puts on every port, and that buffer is the last cell before the pin in both levels. At placement all
220 output buffers of the grade stood within 2.2 um of their pins, as the block's do. The setup repair of the
clock-tree stage then moved 111 of them by 1 to 15 um, each toward the driver of its input, and sized them down
from BUFx3 SLVT to BUFx2 RVT or LVT. Routing and the later repairs left them there.

The grade enters that repair with a failing endpoint (-18.9 ps at ``reads_outstanding[6]``, a path from
``axi_arready``), and the repair moved about 2,000 of the synthesized cells by more than 1 um. The block enters it
with +63.4 ps, and its repair moved 164 of them, and no port buffer. With its cell moves turned off, the grade's
repair left every port buffer where it stood, and with only its new placement of a crowded die turned off, it moved
them as before, so the moves are the repair's own cell moves. The output paths have 150 ps or more of slack, so
nothing in the timing holds a buffer at its pin. The cause is therefore the flow's, not the logic's.

.. code-block:: text

   placed  output4934 BUFx3_ASAP7_75t_SL (154.72,109.22) pin (155.71,109.16) 1.04 um 0.198 fF
   cts     output4934 BUFx2_ASAP7_75t_R  (154.75, 99.50) pin (155.71,109.16) 10.63 um 2.061 fF
   final   output4934 BUFx2_ASAP7_75t_R  (154.75, 99.50) pin (155.71,109.16) 10.63 um 2.481 fF
   driver of its input: rebuffer2278 INVx1_ASAP7_75t_R (154.6,71.1), from u_core.u_sequencer.axi_araddr[27]

Fix
---

Placement now fixes each output's buffer where detailed placement leaves it, beside its pin, wherever a level sets
``block(fixed_output_buffers)``. Only the grade sets it, and the block's placed and final DEF and its final netlist
are unchanged byte for byte. The later repairs move the fixed buffers no more, and they no longer resize them, so
the buffers keep placement's BUFx3_ASAP7_75t_SL. By the Liberty tables these 220 SLVT buffers leak about 27 uW
more at SS and 4.5 uW more at TT than BUFx2 RVT buffers would.

===================== ============== ============= ============== =============
Output                Buffer to pin, Wire,         Buffer to pin, Wire,
                      release 1.1    release 1.1   fixed          fixed
===================== ============== ============= ============== =============
``axi_araddr[27]``    10.6 um        2.48 fF       1.0 um         0.11 fF
``tlb_rsp1_valid``    10.7 um        1.99 fF       1.6 um         0.18 fF
``axi_araddr[29]``    10.3 um        1.92 fF       1.4 um         0.19 fF
``tlb_rsp1_flit[39]`` 10.6 um        1.81 fF       2.0 um         0.22 fF
``tlb_req_credit``    12.4 um        1.80 fF       1.8 um         0.19 fF
``tlb_rsp0_valid``    8.3 um         1.48 fF       2.0 um         0.27 fF
``axi_rready``        15.0 um        1.48 fF       1.1 um         0.10 fF
``axi_arid[0]``       10.5 um        1.37 fF       1.1 um         0.10 fF
``axi_araddr[28]``    7.5 um         1.11 fF       1.3 um         0.18 fF
``axi_araddr[5]``     5.2 um         1.01 fF       1.1 um         0.15 fF
===================== ============== ============= ============== =============

Distances run from the driver's output pin to the centre of the port pin.

Results
-------

====================================== =============== ==========================
Figure (speed grade)                   Release 1.1     Fixed (1544876)
====================================== =============== ==========================
Widest output wire                     2.48 fF         0.33 fF (``reg_rdata[0]``)
Outputs over 1 fF, over 0.5 fF         10, 48          0, 0
Farthest output buffer from its pin    15.0 um         2.2 um
Worst slack of a TLB or AXI output, SS +152.1 ps       +178.2 ps
Setup WNS at SS (flow, final)          +22.9 ps        +28.2 ps
Hold WNS at SS, FF (flow, final)       +34.5, +14.2 ps +35.3, +14.1 ps
Standard cells, final                  55,591          55,778
SLVT share, final                      1.67%           2.86%
Design area                            13,658 um2      13,665 um2
Router DRC, final                      0               0
Sign-off setup WNS at SS               +34.8 ps        +38.5 ps
Sign-off hold WNS at FF                +13.9 ps        +13.2 ps
Sign-off clock skew, port skew         47, 25.2 ps     46, 24.5 ps
Views check, widest model gap          0.96 ps, pass   6.00 ps, fail
====================================== =============== ==========================

.. code-block:: text

   Final SS: wns 28.2 hold 35.3
   Final FF: wns 218.6 hold 14.1
   Final: 55778 standard cells, SLVT 2.86%, banned by the kit revision 0.00%
   VIEWS CHECK FAILED: 10 faults
   build/views/hoopoe_ptw_fast/hoopoe_ptw_func_FF.lib: setup rise of axi_arready to core_clk is 86.6 ps, the layout's is 92.6 ps

Failed and unchecked
--------------------

The views check fails on the fixed layout, on the setup of ``axi_arready`` alone: ten arcs over the three corners
and both modes, with the model short of the layout by 2.9 ps at SS, 4.3 ps at TT and 6.0 ps at FF, against the
check's 2 ps or 0.5%. The release layout, rebuilt in the same worktree, passes the same check with a widest gap of
0.96 ps on that same input. With the buffers fixed the repairs took another course, and ``axi_arready`` now reaches
``reads_outstanding`` through a ripple of five full-adder carries whose slews reach 85 ps. Disabling the other
inputs of those carries in the layout's timer moved the layout's figure from 183.0 ps to 169.4 ps, against the
model's 180.1 ps at SS, so the slews in the chain are the likely cause, but it is not proved and no fix is made.
The hand-off views of the fixed layout therefore cannot be released as they are.

Only the slack, electrical and clock checks of sign-off were run on the fixed layout, and all three passed (31
minutes on four cores). The release 1.1 figures of sign-off in the table are those of run 23. The drop, DRC,
gate-level runs, equivalence and the other checks are unchecked. The new setup and hold figures differ from the
grade's row in runs/signoff.csv by more than 2%, so its record check will fail until they are recorded again, and
the integration notes still give release 1.1's figures. The power flow was not run, and the leakage above is an
estimate from the Liberty tables.

Many output registers sit well inside the die in both levels, not beside their pins as the port budgets assume.
The register of ``tlb_req_credit`` is 105 um from its pin in the block and 84 um in the grade, and the
``axi_araddr`` registers up to 47 um. These paths meet their budgets with the slack above, but the placement of
the registers was not changed.
