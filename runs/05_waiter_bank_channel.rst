Run 5: channel between the waiter banks
=======================================

Global routing after placement of run 4 (RTL of commit bb610b8) ends without overflow, 17.4% of the
tracks in use, but its tightest spot lies at the waiter banks on the south edge:

.. code-block:: text

   [INFO GRT-9011] Tightest area (52.4, 26.2) (54.7, 28.5) um: 114% of what detailed routing can fill;
   0.3% of the die is above 100%.

Each 128x64 bank brings over 200 pins to the one channel that the two banks face, so the channel was
widened from 10.8 to 16.2 um and the design placed again. The spot did not move into the channel. It
stayed over the east bank, where wires cross the macro on M5 to M7 only, and grew:

=============================  ==========  ==========
Figure                         10.8 um     16.2 um
=============================  ==========  ==========
Tightest area                  114%        120%
Share of the die above 100%    0.3%        0.6%
Global overflow                0           0
Worst path outside run 4 (ps)  +31.2       +34.1
=============================  ==========  ==========

The channel stays at 10.8 um. The crowding over the bank comes from wires that pass over it between
the fan-out and the west and south pins, and is for the router to judge at the first routed layout.
