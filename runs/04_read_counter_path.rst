Run 4: AXI read handshake into the READS counter
================================================

With the RTL of commit bb610b8 the placed design missed by 127 ps, and every failing endpoint is a
bit of the READS counter, which counts AR handshakes. The path enters at axi_arready with its 470 ps
budget, crosses from the notch (176, 91 um) to the counter beside the register port (77, 15 um), and
ends in the increment's carry, which synthesis built as a chain of OR gates because its estimate of
the wire left the path just met:

.. code-block:: text

     470.0  470.0 ^ input external delay
      21.5  491.5 ^ axi_arready (in)
      22.6  514.1 v _059534_/Y (NAND2x2_ASAP7_75t_L)
             ...     four inverters across the die
      53.5  640.8 v _074863_/Y (OR4x1_ASAP7_75t_L)
             ...     fifteen OR gates of the increment's carry
      36.8 1244.7 v _074935_/Y (AO32x1_ASAP7_75t_L)
                    u_command_sync.g_counter[3].value[31]$_SDFF_PP0_/D
    1117.4          data required time

=========================  ===========  ===========
Figure                     44d4c7c      bb610b8
=========================  ===========  ===========
Synthesized cells          51,761       51,294
Placed standard cells      56,369       56,046
Placed WNS (ps)            -0.7         -127.4
Placed TNS (ps)            -0.7         -984.6
Endpoints below 0          1            11
Next group (ps)            +20.9        +32.7
=========================  ===========  ===========

The same path had stood at -0.7 ps on commit 44d4c7c, so it was marginal from the start and moved
with the netlist. Counting a port's handshake in the same cycle spends the port budget on a 32-bit
increment across the die. The fix belongs in the RTL: count the handshake from a register (one cycle
later, which the counter's meaning allows). Apart from this group, the worst path is +32.7 ps, in the
fan-out's slot choice.

Equivalence of the placed netlist to the RTL passed, the floorplan and scan check passed, and the
early sign-off passed lock, placement, sdc, constrained and exceptions. The clock tree, routing and
hold were not run.
