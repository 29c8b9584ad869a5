Run 24: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 03758cd, which holds the speed grade's
recorded figures of run 23. It rebuilt the three levels and ran their sign-offs side by side with the release
bars, which compare every recorded figure with runs/signoff.csv and let no open item stand, with the own checks
beside them. It took 74 minutes, six more than run 23, because two drop estimates of the speed grade ran at low
priority on the own checks' cores.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 3944 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoopoe_ptw_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoopoe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   ERROR frozen       0 of 1 items passed, 28 s
   ERROR goals        5 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL hoopoe_ptw_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The speed grade and the block pass every check at the release bars, each within 2% of its recorded figures. The
ECO level fails the two checks whose rows stand in signoff/pending as faults of the command, as it did at release
1.0, since the release bars let no open row stand, and the target therefore exits with an error. The 17 own checks
passed, with the figures of run 23. Commit 03758cd is tagged ``release-1.1``.

The deck's sample covers 55 of the die's 273 windows. Three more draws on the speed grade's layout, the same as
that of this run, with ``signoff run signoff/hoopoe_ptw_fast.toml --only drc --seed N`` for N of 1 to 3, were
clean too, with 3 of 3 items passed in each.
