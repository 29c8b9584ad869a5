Run 22: the speed grade's first whole sign-off
==============================================

The speed grade's second layout (commit 8f76e4d, run 21) was signed off whole with
``signoff run signoff/hoopoe_ptw_fast.toml -j 4`` on seven cores, with the revised Liberty of LVT, RVT and SLVT
and the revised extraction rules at SS, TT and FF, in both modes. It took 53 minutes. Every check that had
something to judge passed but the record, since runs/signoff.csv had no row for the grade yet.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1386 s
   PASS  slack        42 of 42 items passed, 1389 s
   PASS  power        4 of 4 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  clocks       16 of 16 items passed, 2402 s
   PASS  gatesim      20 of 20 items passed, 2832 s
   PASS  drc          3 of 3 items passed, 3057 s
   PASS  mutants      2 of 2 items passed, 3168 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hoopoe_ptw_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's timing read 12 ps more setup slack than the flow's final report, as it did for the block (+96.4 ps
against +88.3 ps). The slew check passed on the scan enable's tree that failed on the first layout.

=================================  =======================  ============================
Figure                             Block, run 20            Speed grade, run 22
=================================  =======================  ============================
Core clock                         1,176.47 ps              1,000 ps
Setup WNS at SS                    +96.4 ps                 +34.8 ps
Hold WNS (FF)                      +12.2 ps (shift mode)    +13.9 ps (both modes)
Static drop VDD, VSS               1.03%, 2.29%             1.21%, 2.68%
Macro power in the drop analysis   55 mW added              64.7 mW added (x 1000/850)
Power at TT                        118.6 mW                 139.1 mW
Standard cells, final              55,539                   55,591
Cell area                          9,231 um2                9,233 um2
Wire length                        453,967 um               431,830 um
Gate-level runs                    20 of 20                 20 of 20 at 1.0 ns
Mutants caught                     30/30, 20/20             30/30, 20/20 (100%, 100%)
Clock skew, core_clk (SS)          35 ps (run 18)           47 ps
Port skew                          15.9 ps                  25.2 ps (limit 30 ps)
=================================  =======================  ============================

The drop stays under 3% on both rails with the block's grid, so the grid was not strengthened. The worst rail is
VSS at 2.68%, which leaves 0.32 points. DRC ran on the deck's sample of 55 of the die's 273 windows. The next run
is the whole ``make signoff`` of the three levels from a clean checkout, which records the grade's figures.
