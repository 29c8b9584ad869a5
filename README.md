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
[doc/layout_fast.png](doc/layout_fast.png). Both pictures are of the layouts of runs 43 and 44, which release 1.4's
run 46 builds again byte for byte, with their spare cells, drawn by `make picture`; `make metal-picture` draws the
metal-only ECOs of run 44 (doc/metal_eco.png,
doc/metal_eco_fast.png: 45 and 47 spares in use).

**Release 1.4 is commit 87b94d2** (run 46, `make signoff SIGNOFF_FLAGS=--release` from a clean clone). It mends
the register port at a short core reset: the core takes a crossing request only after it has seen the request
low since its reset (commit effb874), so that an access acknowledged just before a core reset shorter than a
`cfg_clk` period is not performed a second time, while an access cut by the reset is still performed after it;
release 1.3 has that fault (integration notes, Release 1.3). The resets run sweeps such resets of 1 to 6 core
cycles at every spacing from each kind of crossing access's request until a `cfg_clk` period after its `reg_ack`
(commit 996375e). Two flow mends came with the rebuild: the metal-only ECO's patch reads a start net more than
40 um from its driver through a spare buffer (commit 86e1e62), and the speed grade's hold repair after routing
keeps 20 ps (commit 883f850). In run 46 the block, the speed grade and both metal-only ECOs **SIGNOFF PASS** at
the release bars (block setup +82.1 ps at SS, hold +6.6 ps at FF; grade +78.6 ps, +8.7 ps; block metal-only ECO
+32.5 ps, +9.1 ps; grade metal-only ECO +25.0 ps, +9.1 ps; coverage 100% and 100%, mutants 96.7% and 100% on
each), the kit-update ECO failed only its two 'tool:' rows, and all 23 own checks passed
(runs/46_release_1_4.rst). The abstract and pin order of all five levels are release 1.2's byte for byte. Runs 43
to 45 built the same layouts and recorded their figures (runs/43_capture_after_core_reset.rst).

**Release 1.3 is commit 29f92a6** (run 42, `make signoff SIGNOFF_FLAGS=--release` from a clean clone). It puts
spare cells into the base layers of both grades, proves them with a metal-only ECO that adds CTRL bit 2,
MERGE_DISABLE, with the ports, registers, outline, pins, pin order and macros of release 1.2, and mends the
register port at a core reset (commit c356a47): a crossing access is acknowledged only if `core_rst_n` stayed
high from its request until `reg_ack`, and is otherwise performed again once the core is out of reset. In run 42
the block, the speed grade and both metal-only ECOs **SIGNOFF PASS** at the release bars (block setup +103.0 ps,
hold +13.8 ps; grade +64.6 ps, +10.9 ps; block metal-only ECO +63.4 ps, +13.4 ps; grade metal-only ECO +37.9 ps,
+10.5 ps; coverage 100% and 100%, mutants 96.7% and 100% on each), the kit-update ECO failed only its two
'tool:' rows, and all 23 own checks passed (runs/42_release_1_3.rst). After the release, commit db52423 moves two
declarations so that a standard-conforming front end reads the RTL (synthesized netlists unchanged byte for
byte), `make lint` and `make prove-mutants` join `make ci`, and the one surviving mutant of the default draw is
proved equivalent (specification, Verification). The bullets below give earlier runs of each level.

- **Block `hoopoe_ptw`, 850 MHz: SIGNOFF PASS** at the release bars with 29 checks, its record included: setup
  +105.7 ps at SS, hold +1.1 ps at FF in scan mode (+12.6 ps in `func`), DRC on the sample of windows, LVS,
  equivalence, gate-level runs 20 of 20, coverage 100% and 99.7%, mutants 100% and 100%, drop 1.03% VDD and 2.29%
  VSS, 117.7 mW.
- **Speed grade `hoopoe_ptw_fast`, 1.0 GHz, as built by commit a1ea7e7: SIGNOFF PASS** with 28 checks and
  `--record` in run 39: setup +66.5 ps at SS, hold +10.5 ps at FF in scan mode (+11.6 ps in `func`), DRC on the
  sample of windows, LVS, equivalence, gate-level runs 20 of 20 at 1.0 ns, coverage 100% and 99.7%, mutants 100%
  and 100%, drop 1.21% VDD and 2.68% VSS, 138.3 mW, 58,143 standard cells, SLVT 11.34%. As built by commit
  97aedeb, without the kept decisions, it passed at the release bars with 29 checks in run 38 (setup +51.0 ps,
  hold +11.2 ps).
- **Kit-update ECO: not signed off,** as at every release. The ECO again changed no cell (0 of 55,826, own count).
  It passed 28 checks (setup +96.4 ps at SS, hold +4.8 ps at FF) and failed only its two 'tool:' rows, tried again
  with signoff 1.6d, which the release bars do not let stand (faults of the command, below).
- **Metal-only ECO of the block, `hoopoe_ptw_metal_eco`: SIGNOFF PASS** at the release bars with 30 checks, its
  record included: 42 spare cells (2 flops, 40 gates) and 15 moved pins on the kit-update ECO's layout; the frozen
  check counts 0 cells added, 0 removed, 0 resized and 0 moved, and holds every base layer, V7, M8, V8, M9, the
  pins, the pin order and the outline, so only M1 to M7 and V1 to V6 change. Setup +66.3 ps at SS, hold +5.9 ps
  at FF, equivalence with the patched RTL's netlist, the patched testbench's eleven runs, gate-level runs 22 of
  22, coverage 100% and 99.7%, mutants 100% and 100%. [doc/metal_eco.png](doc/metal_eco.png) shows its spares
  and wires.
- **Metal-only ECO of the speed grade, `hoopoe_ptw_fast_metal_eco`, on the grade of commit a1ea7e7: SIGNOFF
  PASS** with 29 checks and `--record` in run 39: 30 spare cells (2 flops, 28 gates) and 5 moved pins; the frozen
  check counts 0 cells added, removed, resized and moved and holds the same layers as the block's; setup +39.5 ps
  at SS, hold +11.0 ps at FF, equivalence with the patched RTL's netlist, the patched testbench's runs,
  gate-level runs 22 of 22, coverage 100% and 99.7%, mutants 100% and 100%, drop 1.21% and 2.68%
  ([doc/metal_eco_fast.png](doc/metal_eco_fast.png) shows its spares and wires). On the grade of
  commit 97aedeb it failed at the release bars in run 38 (setup -783.1 ps at SS, 1,274 endpoints): no single net
  of that layout carried the join decision, so the patch rebuilt it from 119 spares, and its worst path ran
  through eleven spare gates where about one fits (runs 36 to 38). Three forms of that patch missed; the fourth
  attempt, a base-layer measure, keeps the join and page-join decisions and the allocation's mark as single nets
  in the grade (specification, Speed grade), which costs the grade no slack at the end of its flow (+53.6 ps
  against +45.3 ps) but 4 points more SLVT cells (run 39).
- **Spare cells** in both grades (specification, Spare cells): 44 clusters of two flops, nine LVT gates and two
  tie cells on a grid over the whole core, 572 cells in each grade, every register within 25 um of a cluster,
  placed by flow/lib/spares.tcl after global placement and held by the floorplan check in CI. The abstract and
  pin order of both grades are release 1.2's byte for byte (run 37).
- **MERGE_DISABLE** is specified in the interface and the specification and written as patches of the RTL, the
  testbench and the models in eco/merge_disable, applied by make to a copy. Run merge_disable sets and clears the
  bit in mid-traffic and has the review's cases for faults M1 (an invalidation with intake stopped while the bit
  is set) and M2 (a second command during the first's scrub). Both Murphi models take the bit
  (`make metal-model`).
- **Own checks:** 23 of 23 passed in run 38, among them the floorplan, spare and scan checks, four-state reset and
  scan shift on all five final netlists, and the views of all five levels; the eight of the grade's two levels
  passed again in run 39.

**Release 1.2 is commit f3f226b** (runs 31 and 32): both grades passed at the release bars in run 32, with
setup +86.2 and +66.8 ps at SS and hold +10.4 and +11.8 ps at FF.

**Earlier releases:** release 1.1 is commit 03758cd (run 24) and release 1.0 is commit 73236ac (run 20). A clone
holds branch main only, so releases are named by their commits, and each stays buildable at its commit.

**RTL freeze:** the RTL and the macro models were first frozen at commit 02406a9, for releases 1.0 and 1.1. They
were frozen a second time at commit 23c9763, for release 1.2, where the cold-cache release case passes,
coverage and mutants hold on the new code (runs 27 and 28) and the Murphi models pass with the changed rules (commit
865dbd6). The second freeze was needed because the cold-cache release missed its figure (0.948 translations per
cycle on the released RTL, run 26), and the review of that change and the testbench's new case found two ways
in which a walk-cache fill escaped an invalidation.

## Targets and results

All columns are from run 46, the release run of commit 87b94d2 at the release bars (`WALK_DEPTH` = 50,
runs/46_release_1_4.rst); runs 43 and 44 gave the same figures. The metal-only ECOs' figures are in the section
above. The ECO and the speed grade are at the revised views: Liberty without the banned cells,
and 12% more capacitance on M1 to M7. `signoff` measured every row but those marked *own*, which come from the
project's scripts. Paths through the SRAMs, the power and the IR drop rest on the macros' typical-only views and
are estimates.

| target | limit | block, 850 MHz | ECO | speed grade, 1.0 GHz | status |
| --- | --- | --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup slack >= 0 | +82.1 ps | +75.5 ps | +78.6 ps | met |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +6.6 ps (FF) | +9.1 ps (FF) | +8.7 ps (FF) | met |
| control clock 100 MHz, scan shift 100 MHz | slack >= 0 | met in `func` and `scan` | met | met | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | met |
| walks per memory round trip | >= 0.95 x depth | 47.76 of 50 (0.955) | same | same, at 1.0 ns | met |
| miss to first descriptor read | <= 6 cycles | 6 | same | 6 | met |
| misses accepted per cycle | >= 0.99 | 1.00 | same | 1.00 | met |
| translations per cycle, warm caches | >= 1.95 | 2.00 | same | 2.00 | met |
| translations per cycle, cold caches (`translations_per_cycle_cold`) | >= 1.95 | 1.969 (0.948 at release 1.1, run 26) | same | 1.969 at 1.0 ns | met |
| size | about 50,000 instances, 19 macros | 44,633 synthesized, 49,543 placed, 56,049 final standard cells (572 of them spares); 19 macros | 56,049 | 44,560 synthesized, 49,871 placed, 61,570 final (572 spares, and the hold buffers of a 20 ps margin); 19 macros | planned size |
| outline | die <= 27,000 um2 | 208.0 x 129.6 um, 26,958 um2 | the block's | the block's | met |
| pin plan | the released slot | outline, 449 signal pins in place and order, 19 macros as release 1.1 (*own* floorplan check) | the block's | the block's | met |
| SLVT share | <= 35% of instances | 0% | 0% | 4.25% final (combinational cells only; flow report) | met |
| banned cells of the kit revision | block < 2%, ECO and grade none | 0% | 0 instances | 0 instances | met |
| ECO changes | <= 5% of standard cells | | 0 of 56,049 (*own* count, run 46; the sign-off's comparison cannot run) | | met by own count |
| static IR drop, fed from the block's M9 pins | <= 3% per rail | 1.03% VDD, 2.29% VSS | 1.03% VDD, 2.29% VSS | 1.21% VDD, 2.68% VSS | met |
| DRC, LVS, routing, placement, grid | no violation | pass; DRC on the sample of windows | pass, the same sample | pass; DRC on the sample of windows | met |
| equivalence and RTL comparison of the final netlist | proved | pass | pass | pass | met |
| clock-domain crossings, structure | listed schemes | pass | pass | pass | met |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 10 of 10; 100% lines, 100% branches; 96.7% and 100% | 10 of 10; 100% lines, 100% branches; 96.7% and 100% | 10 of 10 at 1.0 ns; 100% lines, 100% branches; 96.7% and 100% | met |
| gate-level runs, three random starts and all ones | all pass | 20 of 20 | 20 of 20 | 20 of 20 at 1.0 ns | met |
| own checks: floorplan and scan, reset, scan shift, clock report, views, power comparison | *own* checks | pass (23 of 23, run 46) | pass | pass; views as the block | met |
| power, workload at TT | recorded | 117.8 mW | 117.9 mW | 138.6 mW | recorded |

## Open items

- **Sign-off time:** the release run 46 took about 2 hours 50 minutes on this machine: 15 minutes of builds and
  152.9 minutes of sign-off jobs with at most three side by side (36.0 GB at most), the longest the grade's
  metal-only ECO (83 minutes). Run 42 had taken about four hours. The block's bench of ten runs took 18.8 s in
  its sign-off in run 43.
- **Margins after the rebuild:** the metal-only ECOs end at +3.7 ps (block) and +3.9 ps (grade) at SS in the
  flow after their patches; they sign off at +32.5 ps and +25.0 ps (run 46), against +63.4 ps and +37.9 ps at
  release 1.3. The speed grade's 20 ps hold margin after routing
  added 2,687 cells, about 4.6% of the grade's standard cells. The block's hold at FF is +6.6 ps at sign-off,
  where release 1.3's was +13.8 ps. The sign-off picks the port budgets' reference register on its own
  extraction, so scan-input hold in the flow can read about 14 ps better than at sign-off (runs 43 and 44).
- **Metastability:** no MTBF is computed for the synchronizers' first stages or for `reg_ack` and
  `core_ready_registered`, the two registers that sample the register side's core-reset synchronizer output
  directly; their resolution within the register port's output budget and within a `cfg_clk` period is argued
  only (specification, Clocks and resets).
- **Speed grade with kept decisions:** at placement the kept decisions cost the free-entry select 49.7 ps and
  the waiter banks' write data 48.8 ps (run 39's class table against run 35's); repair after the trees won back
  the worst path (+53.6 ps in the flow against +45.3 ps) with 11.34% SLVT cells against 7.92%, but the free-entry
  select, the list heads, the drain registers and `reads_outstanding` end 20 to 65 ps lower than in run 35, all
  above the worst class.
- **Frozen table's form:** the sign-off's frozen table names the layers that it holds unchanged (V7, M8, V8 and
  M9), so the metal-only levels' masks that may change, M1 to M7 and V1 to V6, stand in its comment.
- **Mutants under other draws:** the sign-off's default draw caught 30 of 30 and 20 of 20 mutants on every
  level on the RTL before the register-crossing mend (its draw on the mended RTL is above). Draws with
  `--seed 3` and `--seed 5` on release 1.2's RTL had left 6 and 7 of 30 "all" mutants and 2 of
  20 "control" mutants alive (80.0% and 76.7% against 85%). New testbench cases (commits df1f9d9 and c0e0cc9)
  catch all of them but two, and both draws reached 28 of 30 and 20 of 20 with the default draw still at 30 of
  30 and 20 of 20. The invalidate run's level-0 sweep now keeps entry 7 as the victim of the fill cancelled at
  the command edge, which catches the cancelled level-0 fill into entry 7 (seed 5, number 25), so the seed 5 draw
  reaches 29 of 30 and 20 of 20 (its one survivor is the equivalent number 27), with the default draw at 30 of
  30 and 20 of 20. The seed 3 draw was not run again. One is left, listed in the specification's Verification
  section with the rest: a marked continuation left out of INV_BUSY (seed 3, number 0), which shows only when a
  marked continuation still waits after all other marked work has ended. No design setting moves the draw onto MERGE_DISABLE's
  logic: the default draw has no mutant there; seed 3 draws two, of which the stuck bit 2 of `cmp_op` in the
  blocked-miss compare cannot change behaviour (the operation code never exceeds 4) and survives, and the stuck
  MERGE_DISABLE data bit is caught by run merge_disable. The testbench runs took about 3 to 6 s longer (rough,
  on a loaded machine).
- **Register crossing at a core reset:** `reg_ack` and `core_ready_registered` sample the register side's
  core-reset synchronizer directly (see Metastability). The core takes a crossing request only after it has seen
  the request low since its reset, so that an access acknowledged just before a core reset shorter than a
  `cfg_clk` period is not performed again (commit effb874). That rests on the register side keeping its request
  low from two `cfg_clk` edges after the assertion until the third edge after the release, which the resets run
  sweeps for resets of 1 to 6 core cycles and of 30 to 60 at every spacing but no formal proof covers. The default mutant draw now leaves
  one mutant of the new RTL alive (29 of 30 and 20 of 20, at least 85% and 70%): the inverted clear of the
  register side's pending-invalidation bit, which STATUS ORs into INV_BUSY. That bit is 1 only from an
  INV_COMMAND write's first edge until one edge after its `reg_ack`, while no other access can read STATUS, so it
  serves no function; it did not in the RTL before the mend either. `make prove-mutants` proves the mutant
  equivalent to the RTL from the register side's reset, and finds a control mutant of the same line different. `make ci` took 11 minutes 31 seconds on a
  clean clone of 996375e beside run 43's builds (15 steps passed).
- **Spare layouts:** with spares alone the speed grade ended 21.6 ps below release 1.2 in the flow (+45.3 ps,
  run 34; +51.0 ps at sign-off, runs 37 and 38, against +66.8 ps at release 1.2), and its class table (run 35)
  lost 22.9 ps on the free-entry select, 15.8 ps on the R-beat registers and 28.8 ps on reads_outstanding at the
  end of the flow, with every class within 1.1 ps at placement; no cluster was found behind these losses, and the
  spares were not moved off those regions. With its kept decisions (run 39) the grade signs off at +66.5 ps, and
  its classes moved as "Speed grade with kept decisions" says. The block's scan-mode hold at FF was +1.1 ps at sign-off (runs 37 and
  38; +10.4 ps at release 1.2), less than the 4 to 6 ps that flat timing at a chip can take from a block's hold;
  the block rebuilt with the register-crossing mend holds +13.8 ps (run 40).
- **MERGE_DISABLE:** the core's copy of the bit returns to 0 at a core reset, which no port shows, since the CTRL
  write that enables intake again also writes the bit. Bounds in run merge_disable's M1 case (32 cycles for the
  release and the response channel) are the testbench's, not the specification's.
- **`make model`** from the top writes into `model/build/hoopoe_ptw` and runs eight threads, because the Makefile
  exports `BUILD` and `THREADS`; `make metal-model` passes its own.
- **ECO sign-off:** the frozen comparison and the changed-share goal cannot run on an ECO whose layout equals
  its start (two `tool:` rows in signoff/pending, tried again with the installed sign-off, signoff 1.6d, in runs 32, 37, 38, 43 and 46). The
  project's change count stands in. The ECO's repair path ran only on planted banned cells and on a tripled
  capacitance, since the real revision asked for no repair on any release's block, nor on the spare layouts
  (0 of 56,049 cells changed, runs 43 and 46).
- **Throughput with cold caches, remaining case:** a walk keeps its survivors in their banks, so when the misses
  of a walk's own page interleave with misses of pages that share only its upper levels, in step with the walk's
  bank toggle, that walk's release drains at one translation per cycle. One toggle per join depth would fix it
  and is not built (specification, Throughput; design review C2). A walk that releases continuations also reads
  on only after that drain, so its own release comes after theirs.
- **Tests added after the freeze:** run invalidate now fills all 16 level-0 entries before its sweep across the
  invalidation command, so the cancelled level-0 fill replaces a valid entry at 850 MHz too, and run merge
  checks the kept lists after a detach on every walk entry. The mutant that never clears a walk's flag at a
  detach (survivor 97 of the mutation runs, on entry 21 alone) had survived run merge at both periods, not only
  at 1.0 ns as run 27 suggested: the earlier check of it had held the flag on every entry. Both new tests fail on
  their faults at both periods in scratch copies of the RTL (commits 58cba76 and 7008a09). The sign-off's
  mutation runs of run 31 use these tests.
- **Models:** neither Murphi model has the bank toggles or the fall-back of the bank choice, which only the
  cold-cache figure measures, and the pipeline model never holds a record in the drain for a full continuation
  queue.
- **Speed grade margins:** the VSS drop is 2.68% of its 3% (run 31), with the block's grid unchanged. Its 220
  output buffers are fixed beside their pins (run 25), and keep the SLVT BUFx3 that placement gave them, about 27 uW more leakage at SS than smaller RVT buffers. Many output registers sit well
  inside the die in both levels (the register of `tlb_req_credit` about 100 um from its pin), which the port
  budgets do not assume. Their paths meet the budgets.
- **DRC** runs on the sample of windows that the sign-off draws (55 of 273), not on the whole die. Extra draws
  were clean on the release 1.0 and 1.1 layouts (runs 20 and 24) and were not repeated on release 1.2's.
- **IR drop at the chip:** the block is signed off from its M9 pins. The whole drop from the chip's bumps
  depends on the chip's bump plan; [doc/integration.rst](doc/integration.rst) gives an estimate for an assumed
  40 um checkerboard, which the chip has to repeat with its own plan.
- **Abstract:** the L-shaped abstract's AXI pins were reached at a trial top with six nets, without the mesh
  station's own blockages.
- **Timing models:** clock to output and insertion delays leave out the block's 5% OCV, which the chip applies
  to the block's instance ([doc/integration.rst](doc/integration.rst), Timing at the chip). The model writer
  leaves each input's last swept transition in place while it times the next input, so an input that meets a
  gate beside another input reads pessimistic (12.9 ps on `reg_addr[3]` in run 30, when `reg_addr[2]` had lost
  its buffer). With every input buffered the models lie within 1.00 ps of the layouts' own timing (run 31).
- **Size:** the walk-table depth of 50 was chosen from the first syntheses to come nearest 50,000 placed cells,
  and stays nearest with the release rules; the layout places 48,660 (run 31).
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
| `make ci` | the test command above, with the patched testbench's merge_disable run beside the quick RTL checks: 8 minutes 8 seconds on 15 cores on a clean clone of commit 44549d1, 13 steps passed, of which the function checks took 481 s on nine cores (mutants last) and the early sign-offs 278 and 285 s; 7 minutes 50 seconds on commit 6de738f with nothing else on the machine |
| `make` | every stage through placement from the committed files, each saving its database under `build/hoopoe_ptw/` |
| `make final gds` | clock trees, routing, the final database, netlist and SPEF, and the GDS |
| `make BLOCK=hoopoe_ptw_fast gds` | the speed grade through the same stages into `build/hoopoe_ptw_fast/`, with the settings of `flow/hoopoe_ptw_fast/setup.tcl` and the revised kit; any target above takes `BLOCK=hoopoe_ptw_fast` |
| `make signoff` | rebuilds the block to GDS, the kit-update ECO on its routed database and the speed grade to GDS from a clean checkout, then runs as jobs on the cores (`scripts/run_jobs.py`): the block's and the speed grade's sign-offs on five cores each beside the build of both metal-only ECOs on five; once that build ends, the metal-only ECOs' sign-offs and `make own-checks`, and the kit-update ECO's sign-off last, at most three sign-offs side by side; build/signoff/jobs.txt gives each job's wall time and peak memory. The levels are held to their figures in runs/signoff.csv; `METAL_SIGNOFF_FLAGS=--record` records the metal-only ECOs', and `SIGNOFF_FLAGS=--release` applies the release bars to all. Run 38 took 131 minutes with the build, the machine at most 41.9 GB of its 48 |
| `make eco` | the kit-update ECO on the block's routed database, with the revised kit's views (`make kit-revised`, checked by `make check-kit-revision`), into `build/hoopoe_ptw_eco/`; `make eco-count` counts its changes |
| `make metal-source`, `make metal-bench` | the patched RTL, testbench and models of eco/merge_disable in a copy under `build/metal_eco/source`, and the patched testbench's merge_disable run on it |
| `make metal-synth`, `make metal-patch`, `make metal-equiv` | the patched RTL synthesized with each grade's settings, the functional patch of each metal-only ECO level on its start database (`build/LEVEL/patch.json`), and its equivalence with the patched netlist |
| `make metal-eco`, `make metal-eco-fast` | the metal-only ECO of the block (on the kit-update ECO's database) and of the speed grade: spares connected and rerouted, no cell moved, into `build/hoopoe_ptw_metal_eco/` and `build/hoopoe_ptw_fast_metal_eco/`; `make BLOCK=... check-metal-views` writes and checks their views |
| `make metal-picture` | doc/metal_eco.png and doc/metal_eco_fast.png, the metal-only ECOs with their macros, spare clusters, moved cells and the wires of every net that the patch touched |
| `make views`, `make eco-views` | the hand-off views of each database into `build/views/`: GDS, abstract, netlist, SPEF and timing models at SS, TT and FF, the constraints of both modes and the pin order; `make check-views` and `make check-eco-views` check them against their database, and `make BLOCK=hoopoe_ptw_fast views check-views` does both for the speed grade |
| `make power-compare` | leakage at SS and TT and power at TT of the block and the speed grade, each on the testbench's workload at its own clock |
| `make picture` | the README's picture, from the final database |
| `make model` | the Murphi models of the merge, release and invalidation rules (outside CI) |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
