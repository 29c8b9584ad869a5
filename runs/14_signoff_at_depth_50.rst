Run 14: the whole sign-off at a walk-table depth of 50
======================================================

The layout was rebuilt from commit a0e0440, the first with a walk-table depth of 50, and the whole
sign-off ran on it, both modes at SS, TT and FF, with the testbench of commit c817edb. Against run 11
(depth 64) the block lost about 9,900 cells and 2,800 um2 of die, and timing, clocks, DRC and LVS still
pass. The scan input that lacked a buffer in run 11 has one here.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 22.274 % (at most 3), 156 mV at u_core.u_walk_cache.g_way[0].u_level1_data.g_64x28.u_macro (199.609, 67.92)
           fail drop/VSS: 25.483 % (at most 3), 178 mV at u_core.u_walk_cache.g_way[3].u_level1_data.g_64x28.u_macro (199.609, 4.896)
   FAIL  gatesim      10 of 20 items passed
           fail final/test=workload,seed=1: ... BENCH FAIL: cycle 0: tlb_req_credit rose 0 edges after core reset, ...
   SIGNOFF FAIL hoopoe_ptw (not signed off): 25 passed; failed: gatesim, ir

The gate-level runs of the final netlist stopped on the testbench's own check of the request credit,
which judged the netlist's random power-up state before any reset. Commit ac0301c holds that check back
until a core reset has been seen, and the gate simulation alone then passed on the same netlists:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 629 s

The drop rose from run 11 because the outline shrank while the macros, which draw most of the power, did
not: the sign-off puts the specified macro powers (55 mW) on top of the macros' own Liberty power (53 mW),
and the level-1 macros on the east edge are fed only through the sparse M8 and M9 straps. It stays open.

================================  ===============  ===============
Figure                            Run 11 (64)      Run 14 (50)
================================  ===============  ===============
Standard cells, placed            about 56,000     48,310
Standard cells, final             65,190           55,294
Die (um)                          218.4 x 136.9    208.0 x 129.6
Setup WNS at SS (sign-off, ps)    +67.8            +60.6
Hold WNS (sign-off, ps)           +13.4            +10.4
Clock skew at SS (ps)             -                36.1
Power, workload at TT (mW)        120.1            118.5
IR drop VDD / VSS                 18.3% / 25.7%    22.3% / 25.5%
Walks per round trip              61.13 of 64      47.76 of 50
================================  ===============  ===============

The lock check was not applicable in this run, since the build folder has no locked limits beside it;
the continuous integration compares them on every landing. runs/signoff.csv was written by this run.

The project's own checks on the same layout passed. The clock report at SS gave core_clk a mean insertion
delay of 266.0 ps at 13,280 registers with 35.4 ps of skew, and 277.0 ps at the 19 SRAM clock pins;
cfg_clk 101.5 ps with 2.6 ps of skew. With 12% more M1 to M7 capacitance, setup at SS fell from +48.0 ps
to +38.0 ps on the flow's extraction, hold at FF stayed at +13.6 ps, and no endpoint failed, so the
kit-update ECO needs no repair for the capacitance alone:

.. code-block:: text

   SS: setup wns 38.0 ps, 0 endpoints failing; hold wns 37.4 ps, 0 endpoints failing
   FF: setup wns 355.5 ps, 0 endpoints failing; hold wns 13.6 ps, 0 endpoints failing
   Repairs: 0.00% of the standard cells change, against the ECO's 5%
   CAPACITANCE MARGIN PASSED
