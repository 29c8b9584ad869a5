Run 8: first detailed routes
============================

The first global and detailed routes were made on the placement of commit 8dffb63 with the route stage
that commit 73f9571 adds. Global routing ended without overflow each time, so every fault below was one
of pin access, found by the router.

The first route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for ...g_128x64.u_macro/rdata_out[0] (fakeregfile_128x64).
   1454 pins have none ... 1454 pins of blocks lie on no track of their layer

Every macro pin lies on M4, on the 0.048 um track grid when the macro's lower edge is a multiple of
0.048 um from the die's origin. The floorplan put macros on the row grid (0.27 um from the core's edge),
which leaves their pins between tracks. Macros now go on a 2.16 um grid, where row edges and M4 tracks
meet. The same run also showed that the route stage read the constraints without the tree, so inputs were
timed against an ideal clock and hold repair padded 1,330 endpoints that the tree's arrival does not
need. The route stage now reads them as the clock tree stage does.

The second route left 667 violations. Three causes made up all of them:

.. code-block:: text

   Short net:_015543_ net:VDD 47.1900 2.6390 47.2090 2.6410 M4
   Metal Spacing inst:...g_way\[0\].u_level2_data... inst:...g_way\[1\].u_level2_tag... 44.4860 92.8800 44.4960 134.8800 M4
   [WARNING DRT-9950] 246 violations lie between ports or fixed metal and a notch of the die

The router reached the waiter banks' pins by a via from M5, whose M4 patch ran 0.024 um into the macro
and onto its supply stripes. M5 is now kept off each macro's pin edge, so the pins are entered along M4.
Neighbouring level-2 pairs stood 0.010 um apart after the site grid's rounding, and the AXI pins touched
the notch, which the router takes for an obstruction. The third route left 126 violations of wide-metal
spacing at the same two places, which three sites between the pairs and two tracks between the pins and
the notch removed.

=========================  ==========  ==========  ==========  ==========
Figure                     Route 1     Route 2     Route 3     Route 4
=========================  ==========  ==========  ==========  ==========
Pins without access        1,454       0           0           0
Router violations          (stopped)   667         126         0
Global route WNS (ps)      -13.9       +16.2       +6.3        +23.3
Global route hold (ps)     +14.6       +14.6       +13.3       +14.6
Global overflow            0           0           0           0
=========================  ==========  ==========  ==========  ==========

The timing figures are those of global routing, where hold is the worst of SS and FF on estimated wires
with the flow's margin of 15 ps, and the run table keeps the same. The fourth route is the layout of the
next run.
