# Hoopoe-PTW

Hoopoe-PTW is the page-table walk request merger of one I/O SMMU. It takes TLB misses on a credit-controlled
request channel, merges each with the in-flight walk that shares the deepest part of its table path, walks
stage-1 page tables (4 KB granule, four levels, 40-bit PA) over an AXI4 read port, and returns translations on
two credit-controlled response channels. It is one flat hard block, `hoopoe_ptw`, in ASAP7 at 850 MHz, with
about 50,000 standard-cell instances and 19 SRAM macros, and a walk table of 50 entries (`WALK_DEPTH`). A speed
grade of the same RTL, `hoopoe_ptw_fast`, is closed at 1.0 GHz on the revised kit in the same outline and pin plan,
so that it drops into the same slot on the I/O die.

![Floorplan of the final layout: level-2 cache along the north edge, level-1 cache on the east edge below the notch, waiter banks on the south edge, the table word below the notch, with the M8 straps of the supply grid over everything](doc/layout.png)

The speed grade's layout, in the same outline with the macros in the same places, is in
[doc/layout_fast.png](doc/layout_fast.png).

**Release 1.1 is commit 03758cd** (tag `release-1.1`). One `make signoff` from a clean checkout (run 23 in
[runs/](runs/), commit d32c500) rebuilt the three levels and ran their sign-offs side by side, and the release
run (run 24, from a clean clone of 03758cd with the release bars) repeated it:

- **Speed grade `hoopoe_ptw_fast`, 1.0 GHz: signed off.** SIGNOFF PASS at the revised views, with 28 checks in
  run 23, which recorded its figures in runs/signoff.csv, and 29 at the release bars in run 24. The project's own
  checks pass.
- **Block `hoopoe_ptw`, 850 MHz: signed off,** SIGNOFF PASS with 29 checks in both runs, held to the figures
  recorded for release 1.0.
- **Kit-update ECO: not signed off,** as at release 1.0. It passes 28 checks at the revised views, and the two
  that the sign-off command cannot run on an ECO that changed nothing stay open as faults of the command (below),
  so its verdict is SIGNOFF OPEN in run 23 and SIGNOFF FAIL at the release bars.

**Release 1.0 is commit 73236ac** (run 20), with the block and the ECO as above. Run 23 rebuilt both from the
shared scripts of release 1.1, and their final DEFs and netlists are those of run 20 byte for byte.

**RTL freeze:** the RTL and the macro models are frozen at commit 02406a9, and no RTL change has been made since.

## Targets and results

Figures are from run 23 (commit d32c500, `WALK_DEPTH` = 50), which reproduced the block's and the ECO's figures of
run 20 (release 1.0). The ECO and the speed grade are at the revised views: Liberty without the banned cells, and
12% more capacitance on M1 to M7. `signoff` measured every row but those marked *own*, which come from the
project's scripts on the same layouts. Paths through the SRAMs, the power and the IR drop rest on the macros'
typical-only views and are estimates.

| target | limit | block, 850 MHz | ECO | speed grade, 1.0 GHz | status |
| --- | --- | --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | +96.4 ps | +90.1 ps | +34.8 ps | met |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +12.2 ps (shift mode, FF) | +12.5 ps (FF) | +13.9 ps (FF, both modes) | met |
| control clock 100 MHz, scan shift 100 MHz | slack >= 0 | met in `func` and `scan` | met | met | met |
| port budgets: TLB 590 / 530 ps, AXI 470 ps, register 4.5 ns; skew at port registers | sign-off's sdc and clocks checks | pass; port skew 15.9 ps | pass; 15.4 ps | pass; 25.2 ps | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | met |
| walks per memory round trip | >= 0.95 x depth | 47.76 of 50 (0.955) | same | same, at 1.0 ns | met |
| miss to first descriptor read | <= 6 cycles | 6 | same | 6 | met |
| misses accepted per cycle | >= 0.99 | 1.00 | same | 1.00 | met |
| translations per cycle | >= 1.95 | 2.00 (warm caches; see Open items) | same | 2.00 | met |
| size | about 50,000 instances, 19 macros | 44,036 synthesized, 48,315 placed, 55,539 final standard cells; 19 macros | same | 44,047 synthesized, 48,168 placed, 55,591 final; 19 macros | planned size |
| outline at RTL freeze | die <= 27,000 um2 | 208.0 x 129.6 um, 26,958 um2; notch 52.0 x 43.2 um | same | the block's outline, 26,958 um2 | met |
| outline shape, 52% start | *own* check | 1.6:1 less the north-east quarter by third; 52.0% at the floorplan, 53.7% placed | same | the block's slot; 52.0% at the floorplan, 53.8% placed | met |
| pin edges, macro facing, keep-outs, M1 to M7 signals | *own* check, sign-off's routing | 449 of 449 pins on their edge, 19 of 19 macros facing logic, no signal above M7 | same | every pin on the block's layer and place in the block's order, 19 of 19 macros where the block has them | met |
| SLVT share | <= 35% of instances | 0% | 0% | 1.67% final, 4.94% placed (combinational cells only) | met |
| banned cells of the kit revision | block < 2%, ECO and grade none | 0% | 0 instances | 0 instances | met |
| ECO changes | <= 5% of standard cells, outline, pins and macros untouched | | 0 of 55,539 (*own* count; the sign-off's comparison cannot run, see Open items) | | met by own count |
| static IR drop, fed from the block's M9 pins | <= 3% per rail | VDD 1.03%, VSS 2.29% | same | VDD 1.21%, VSS 2.68% (macro powers x 1000/850) | met |
| DRC, LVS, routing, placement, grid | no violation | pass (DRC on the deck's sample of 55 of 273 windows) | pass | pass (same sample) | met |
| equivalence and RTL comparison of the final netlist | proved | pass | pass | pass | met |
| clock-domain crossings, structure | listed schemes | pass (346 crossings) | pass | pass (346) | met |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 10 of 10; 100% lines, 99.4% branches; 100% and 100% | same | 10 of 10 at 1.0 ns; 100% lines, 99.7% branches; 100% and 100% | met |
| gate-level runs, three random starts and all ones | all pass | 20 of 20 | 20 of 20 | 20 of 20 at 1.0 ns | met |
| scan shift through every chain, four-state reset check | *own* checks | 8 chains, 13,408 flops shift clean; no control output unknown after either reset | same | same | met |
| hand-off views against their database | *own* check | timing models within 0.86 ps, abstract, netlist, GDS and constraints pass | within 0.84 ps, pass | within 0.96 ps, pass; abstract and pin order the block's byte for byte | met |
| insertion delay and skew | *own* report | core_clk 268 ps mean at the registers at SS, skew 39 ps, SRAM pins 286 ps mean; cfg_clk 103 ps | | core_clk 274 ps mean at SS, skew 49 ps, SRAM pins 304 ps mean; cfg_clk 82 ps | recorded |
| power, workload at TT | recorded | 118.6 mW (107.9 mW of it in the macros) | 118.8 mW | 139.1 mW (macro powers x 1000/850) | recorded |
| leakage at SS and TT, power on the workload without the added macro powers | *own* report, recorded | 2.64 mW, 2.47 mW; 63.7 mW | | 2.70 mW, 2.48 mW; 74.7 mW | recorded |

## Open items

- **ECO sign-off:** the frozen comparison and the changed-share goal cannot run on an ECO whose layout equals
  its start (two `tool:` rows in signoff/pending). The project's change count stands in. The ECO's repair path
  ran only on planted banned cells and on a tripled capacitance, since the real revision asked for no repair.
- **Speed grade margins:** setup at SS has +34.8 ps and the VSS drop 2.68% of its 3%, with the block's grid
  unchanged. Ten of the grade's outputs are driven through more than 1 fF of the block's own wire (at most
  2.48 fF, against 0.31 fF in the block), which its timing models carry. For an assumed 40 um bump array the grade's
  whole drop reaches 5.74% on the worst rail (the block's 4.95%), which the chip must repeat with its own bump
  plan. The leakage comparison takes the macros' Liberty views alone.
- **DRC** runs on the sample of windows that the sign-off draws (55 of 273), not on the whole die. Four more
  draws (seeds 1 to 4) on the release 1.0 layout were clean too (run 20), and so were three more (seeds 1 to 3)
  on the speed grade's layout (run 24).
- **IR drop at the chip:** the block is signed off from its M9 pins. The whole drop from the chip's bumps
  depends on the chip's bump plan; [doc/integration.rst](doc/integration.rst) gives an estimate for an assumed
  40 um checkerboard (3.4% to 4.95% on the worst rail), which the chip has to repeat with its own plan.
- **Abstract:** the L-shaped abstract's AXI pins were reached at a trial top with six nets, without the mesh
  station's own blockages.
- **Timing models:** clock to output and insertion delays leave out the block's 5% OCV, which the chip applies
  to the block's instance ([doc/integration.rst](doc/integration.rst), Timing at the chip).
- **Throughput with cold caches:** continuations keep their waiter bank, so with cold caches and interleaved
  pages translations can fall to about 1.5 per cycle. The specified figure is measured on a release with warm
  caches, as its definition allows.
- **Size:** the walk-table depth of 50 was chosen from the first syntheses to come nearest 50,000 placed cells;
  the layout places 48,315.
- **Equivalence in CI** takes the reference's unknown values as don't-care, because a walk table of 50 entries
  with 6-bit indices reads past entry 49; [tools/README.rst](tools/README.rst) gives the reason.


## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the specification: units, pipeline, merge and release rules, invalidation, floorplan, clocking, power grid, budgets, verification |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports and registers |
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [doc/design_review.rst](doc/design_review.rst) | the design reviews' findings, their fixes and what covers each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for the models, and the
machine's sign-off command `signoff`. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS signs
the block off, and the project writes no check of its own in its place.

The test command is `make ci`. It runs, beside each other, the sign-off's function checks (lock, design, bench,
coverage and mutants) and the flow through placement with the checks on it: the reference model's tests, the
four-state reset check, synthesis, floorplan and placement (which stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check, equivalence of the
placed netlist with the RTL, the scan shift through every chain, and the early sign-off of the placed layout. The
speed grade's synthesis and placement, its floorplan check and its early sign-off run beside them.

| command | what it does |
| --- | --- |
| `make ci` | the test command above: 8 minutes 6 seconds on 15 cores on a clean clone of commit 0fe7449, of which the function checks (mutants most of all) took 476 s and the early checks of the block and the speed grade 361 s and 375 s |
| `make` | every stage through placement from the committed files, each saving its database under `build/hoopoe_ptw/` |
| `make final gds` | clock trees, routing, the final database, netlist and SPEF, and the GDS |
| `make BLOCK=hoopoe_ptw_fast gds` | the speed grade through the same stages into `build/hoopoe_ptw_fast/`, with the settings of `flow/hoopoe_ptw_fast/setup.tcl` and the revised kit; any target above takes `BLOCK=hoopoe_ptw_fast` |
| `make signoff` | rebuilds the three levels from a clean checkout (the block to GDS, the kit-update ECO on its routed database, the speed grade to GDS), runs the three sign-offs side by side and, beside them, `make own-checks`: the project's own checks on each level, the hand-off views of each and the power comparison. The block and the ECO are held to their figures in runs/signoff.csv; `FAST_SIGNOFF_FLAGS=--record` records the grade's, and `SIGNOFF_FLAGS=--release` applies the release bars to all |
| `make eco` | the kit-update ECO on the block's routed database, with the revised kit's views (`make kit-revised`, checked by `make check-kit-revision`), into `build/hoopoe_ptw_eco/`; `make eco-count` counts its changes |
| `make views`, `make eco-views` | the hand-off views of each database into `build/views/`: GDS, abstract, netlist, SPEF and timing models at SS, TT and FF, the constraints of both modes and the pin order; `make check-views` and `make check-eco-views` check them against their database, and `make BLOCK=hoopoe_ptw_fast views check-views` does both for the speed grade |
| `make power-compare` | leakage at SS and TT and power at TT of the block and the speed grade, each on the testbench's workload at its own clock |
| `make picture` | the README's picture, from the final database |
| `make model` | the Murphi models of the merge, release and invalidation rules (outside CI) |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
