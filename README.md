# Hoopoe-PTW

Hoopoe-PTW is the page-table walk request merger of one I/O SMMU. It takes TLB misses on a credit-controlled
request channel, merges each with the in-flight walk that shares the deepest part of its table path, walks
stage-1 page tables (4 KB granule, four levels, 40-bit PA) over an AXI4 read port, and returns translations on
two credit-controlled response channels. It is one flat hard block, `hoopoe_ptw`, in ASAP7 at 850 MHz, with
about 50,000 standard-cell instances and 19 SRAM macros, and a walk table of 50 entries (`WALK_DEPTH`).

![Floorplan of the final layout: level-2 cache along the north edge, level-1 cache on the east edge below the notch, waiter banks on the south edge, the table word below the notch, with the M8 straps of the supply grid over everything](doc/layout.png)

**The frozen block is signed off.** One `make signoff` from a clean checkout of commit efaadcc gave SIGNOFF PASS
with 27 checks and passed the project's own checks (run 18 in [runs/](runs/)). The kit-update ECO and its own
sign-off follow; their state is given below.

**RTL freeze:** the RTL and the macro models are frozen at commit 02406a9, and no RTL change has been made since.
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of the frozen block are from the whole sign-off of run 18 (commit efaadcc, `WALK_DEPTH` = 50).
`signoff` measured every row but those marked *own*, which come from the project's scripts on the same layout.
Paths through the SRAMs, the power and the IR drop rest on the macros' typical-only views and are estimates.

| target | limit | frozen block (run 18) | status |
| --- | --- | --- | --- |
| core clock 850 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | +96.4 ps (both modes, SS, TT, FF) | met |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +12.2 ps (shift mode at FF) | met |
| control clock 100 MHz, scan shift 100 MHz | slack >= 0 | met in `func` and `scan` | met |
| port budgets: TLB 590 / 530 ps, AXI 470 ps, register 4.5 ns; skew at port registers | sign-off's sdc and clocks checks | pass; port skew 15.9 ps | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 | met |
| walks per memory round trip | >= 0.95 x depth | 47.76 of 50 (0.955) | met |
| miss to first descriptor read | <= 6 cycles | 6 | met |
| misses accepted per cycle | >= 0.99 | 1.00 | met |
| translations per cycle | >= 1.95 | 2.00 (warm caches; about 1.5 with cold caches and interleaved pages, see Open items) | met |
| size | about 50,000 instances, 19 macros | 44,036 synthesized, 48,315 placed, 55,539 final standard cells; 19 macros | planned size |
| outline at RTL freeze | die <= 27,000 um2 | 208.0 x 129.6 um, 26,958 um2; notch 52.0 x 43.2 um | met |
| outline shape, 52% start | *own* check | 1.6:1 less the north-east quarter by third; 52.0% at the floorplan, 53.7% placed | met |
| pin edges, macro facing, keep-outs, M1 to M7 signals | *own* check, sign-off's routing | 449 of 449 pins on their edge, 19 of 19 macros facing logic, no signal above M7 | met |
| SLVT share | <= 35% of instances | 0% | met |
| the kit revision's banned cells | < 2% of instances | 0% | met |
| static IR drop at the specified macro powers, fed from the block's M9 pins | <= 3% per rail | VDD 1.03%, VSS 2.29% | met |
| DRC, LVS, routing, placement, grid | no violation | pass (DRC on the deck's sample of 55 of 273 windows) | met |
| equivalence and RTL comparison of the final netlist | proved | pass | met |
| clock-domain crossings, structure | listed schemes | pass (346 crossings) | met |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 10 of 10; 100% lines, 99.4% branches; 93.3% and 95% | met |
| gate-level runs, three random starts and all ones | all pass | 20 of 20 | met |
| scan shift through every chain, four-state reset check | *own* checks | 8 chains, 13,408 flops shift clean; no control output unknown after either reset | met |
| insertion delay and skew | *own* report | core_clk 268 ps mean at the registers at SS, skew 39 ps, SRAM pins 286 ps mean; cfg_clk 103 ps | recorded |
| timing at 12% more M1 to M7 capacitance | *own* check, repairs <= 5% | setup +81.2 ps at SS, hold +12.6 ps at FF; no repair needed | met |
| power, workload at TT | recorded | 118.6 mW (107.9 mW of it in the macros) | recorded |

## Open items

- **Kit-update ECO, hand-off views and release:** in progress.
- **Surviving mutants:** three mutants survive the testbench (the register port's reset synchronizer releasing
  one edge early, the 64x64 table word's read clock inverted, one bit of the level-2 cache's replacement choice
  inverted). The bars are met, and the testbench is being given checks for them.
- **DRC** runs on the sample of windows that the sign-off draws (55 of 273), not on the whole die.
- **IR drop at the chip:** the block is signed off from its M9 pins. The whole drop from the chip's bumps
  depends on the chip's bump plan; [doc/integration.rst](doc/integration.rst) gives an estimate for an assumed
  40 um checkerboard (3.4% to 4.95% on the worst rail), which the chip has to repeat with its own plan.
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
placed netlist with the RTL, the scan shift through every chain, and the early sign-off of the placed layout.

| command | what it does |
| --- | --- |
| `make ci` | the test command above, about 12 minutes on 15 cores; the function checks (mutants most of all) take the longest |
| `make` | every stage through placement from the committed files, each saving its database under `build/hoopoe_ptw/` |
| `make final gds` | clock trees, routing, the final database, netlist and SPEF, and the GDS |
| `make signoff` | rebuilds both levels from a clean checkout, the frozen block to GDS and the kit-update ECO on its routed database, runs both sign-offs side by side and the project's own checks on each, builds and checks the hand-off views of both, and writes both levels' figures to runs/signoff.csv |
| `make eco` | the kit-update ECO on the frozen routed database, with the revised kit's views (`make kit-revised`, checked by `make check-kit-revision`), into `build/hoopoe_ptw_eco/`; `make eco-count` counts its changes |
| `make views`, `make eco-views` | the hand-off views of each database into `build/views/`: GDS, abstract, netlist, SPEF and timing models at SS, TT and FF, the constraints of both modes and the pin order; `make check-views` and `make check-eco-views` check them against their database |
| `make picture` | the README's picture, from the final database |
| `make model` | the Murphi models of the merge, release and invalidation rules (outside CI) |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
