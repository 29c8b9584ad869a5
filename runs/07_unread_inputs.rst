Run 7: unread inputs behind the clock tree
==========================================

Once the tree stood and the constraints were read again, the flow's own constraint check stopped on
the RTL of commit 44d4c7c:

.. code-block:: text

   Warning: There are 26 unconstrained endpoints.
     axi_rdata[11]
     axi_rdata[40]
     ...

The 26 ports are inputs that no cell reads: the descriptor bits that the walk ignores, axi_rlast and
axi_rresp[0]. Before the tree their budget names the clock alone, and nothing is wrong. Behind the tree
the budget also names a reference pin, and with it the timer takes a port without loads for an
endpoint of its own. The constraints now give such ports the plain clock and keep the mean arrival for
every port that a cell reads. The check then passed before and after the tree, in both modes.

The first way of finding those ports asked for the nets of a port object, which the sign-off's timer
refuses, so the early sign-off of the layout of run 6 stopped at once:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 28 s
           error run: openroad exited with 1: Error: constraints/hoopoe_ptw_func.sdc:57: unsupported object type Port.

Asking for the net by the port's name works in synthesis, in the flow and in the sign-off, and the
early sign-off of the same layout then passed:

=============================  ================  ==================
Early sign-off check           Nets of the port  Net of the name
=============================  ================  ==================
sdc                            error             21 of 21
constrained                    error             19 of 19
exceptions                     error             3 of 3
=============================  ================  ==================

The whole flow of commit 0df5f88 then ran from a clean checkout: 52,550 synthesized cells, 57,039
placed, +25.7 ps after placement and +37.0 ps with hold at +10.4 ps (SS) behind the tree, the placed
netlist proved equal to the RTL, the floorplan and scan check and the early sign-off passed.

Whether a full sign-off, with the tree's reference pins, accepts the plain clock on unread ports is
not yet known: the early run does not judge what a port delay counts from.
