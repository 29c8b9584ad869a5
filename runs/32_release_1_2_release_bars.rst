Run 32: release 1.2 at the release bars, in one make signoff
============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 1d342a9, whose design, constraints,
flow and sign-off files are those of release 1.2 (commit f3f226b). The commit changes only how ``make signoff``
runs the sign-offs: as jobs on the machine's cores (scripts/run_jobs.py), the block and the speed grade on five
cores each with the own checks on three, and the kit-update ECO on eight once the block's sign-off had ended.
Run 31 had run the three sign-offs side by side on four cores each and stopped the ECO's to free the machine.

The build of the three levels took 7 minutes, and the final DEFs of the block and the speed grade are byte-identical
to run 31's. The jobs (build/signoff/jobs.txt):

::

    job                         cores  start min  end min  wall min  peak GB  status
    hoopoe_ptw                      5        0.0    104.3     104.3     13.8  0
    hoopoe_ptw_fast                 5        0.0    103.7     103.7     16.3  0
    own-checks                      3        0.0     59.6      59.6      5.3  0
    hoopoe_ptw_eco                  8      104.4    173.2      68.8     18.1  1
    all jobs: 173.3 min, machine memory in use at most 34.8 GB

::

    SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna,
      rebuilt, levels, faults

The block and the speed grade passed at the release bars, their record checks included (22 of 22 figures within
their bars of run 31's), with the figures of run 31: setup +86.2 and +66.8 ps at SS, hold +10.4 and +11.8 ps at
FF, DRC clean beyond the stock rules on the sample of 55 of 273 windows. The kit-update ECO passed every check but
its two 'tool:' rows, which a release run does not let stand: the frozen check refuses a start equal to the final
layout ("frozen.start is the final layout itself"), and the changed-share goal has no cell counts without it. Its
setup and hold were +78.1 and +9.7 ps. The own checks passed 17 of 17.

Peak memory per job was 14 to 18 GB, and the machine held at most 34.8 GB of its 48, with other work beside
the run. The wall time of 173 minutes is set by the two five-core sign-offs and the ECO's after them.
