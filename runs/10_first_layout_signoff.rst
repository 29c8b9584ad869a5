Run 10: the first routed layout against the sign-off
====================================================

The layout of run 9 (no router violation, setup +18.9 ps at SS, hold +12.1 ps at FF on extracted
wires) went through the sign-off's layout, deck, logic and timing groups one at a time. Placement, grid,
macros, routing, LVS, structure and crossings passed once the unread inputs and the crossings were listed.
Three checks failed.

.. code-block:: text

   FAIL  drc          3 of 6 items passed
           fail rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm' at (109.30, 23.19) ...
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (133.93, 27.95)
           fail rule/V6.S.1-2-3: 3900 of 'Min. spacing between V6 : 45nm' at (134.09, 23.23) ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 71 ports meet logic with no buffer or pad between: axi_arready, axi_rdata[0], ...
   FAIL  slack        39 of 42 items passed
           fail hold/scan/SS: -0.056826 ns (at least 0), scan_in[0] to u_response1.slot[112]$_DFFE_PP_/SI; 5 of 31962 endpoints miss

Each M8 strap lies over a pair of M6 straps and was joined to them by one via array along the whole
overlap. Its M7 layer was a bar 216 um long, which breaks the width rule of a vertical layer, and its
wide V6 cuts stood 34 nm apart. The stacks are now single cuts on every second M7 track, which also gives
M7 signals a way across every M8 strap. The V0 marker came from an M1 patch of the router over a cell's
pin, and signals are now routed from M2 up, with M1 left to pin access.

The functional constraints hold the scan inputs low, so no step of the flow timed the path from a scan
input to the first flop of its chain, and the shift mode missed hold there. From the clock tree on, the
flow now loads the shift mode's constraints as a second mode beside the functional one, so that every
hold repair sees both. The ports also get a buffer each after placement.

=================================  ===========  ===========
Figure                             Run 9        This run
=================================  ===========  ===========
DRC rules failed (62 windows)      3            0
Ports without a buffer             71           1 (run 11)
Shift hold at FF, flow (ps)        -38.7        +11.7
Routed setup WNS at SS (ps)        +18.9        +29.3
Routed hold WNS at FF (ps)         +12.1        +11.7
Router violations                  0            0
Standard cells                     64,172       64,382
=================================  ===========  ===========

The DRC figure of this run is from the layout with the new grid and before the port buffers, whose
change is to cells alone. The shift-mode hold figures are the flow's own, on its extraction, the first on
estimated wires at the clock tree. The port figure is from the whole run that followed.
