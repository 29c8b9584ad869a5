Run 2: scan ports in functional mode
====================================

The early sign-off of the placed design (RTL of commit 44d4c7c) failed its constraint check in
functional mode. The functional SDC then timed the scan ports against their chain's clock with no
outside delay, so that the chain ends stayed checked endpoints:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 182 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The specification budgets the scan ports in shift mode only, so a functional-mode delay on them has
no limit to be held to. A false path on them would have left the first flop of each chain without
a check, which the flow's own constraint check stops at. The functional SDC now holds scan_in low by
case analysis and bounds scan_out like an asynchronous port. Both modes then passed, and the flow's
check_setup stayed clean:

==============================  ===========================  ==========================
Check (early sign-off)          Delays on scan ports         Case analysis on scan_in
==============================  ===========================  ==========================
sdc                             19 of 21                     21 of 21
constrained                     19 of 19                     19 of 19
exceptions                      3 of 3                       3 of 3
==============================  ===========================  ==========================

The early run judges no slack, latency or reference pin, so the port budgets against the mean clock
arrival wait for the clock tree.
