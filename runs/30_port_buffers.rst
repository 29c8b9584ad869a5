Run 30: the first whole sign-off on release 1.1's pin plan, and two inputs without a buffer
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit a992996 (the block's pins from release
1.1's slot, run 29). The build of the three levels took 12 minutes, and the three sign-offs and the own checks
then ran side by side. The flow's own figures at the end of each layout:

============================  ==================  ==================
Figure                        Block               Speed grade
============================  ==================  ==================
Final setup WNS at SS (flow)  +90.8 ps            +68.2 ps
Final hold WNS at FF (flow)   +12.7 ps            +11.4 ps
Final hold at FF, scan shift  +8.4 ps             +11.4 ps
Standard cells, final         55,911              56,655
============================  ==================  ==================

The block and the speed grade each failed one item of the electrical check, and the speed grade's views failed
the project's own check:

::

    hoopoe_ptw       FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    hoopoe_ptw_fast  FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[2]
    OWN FAIL hoopoe_ptw_fast:check-views
            hoopoe_ptw_func_SS.lib: setup rise of reg_addr[3] to cfg_clk is 755.0 ps, the layout's is 742.1 ps

Cause. The placement's setup repair starts with the removal of buffers on failing paths. In the speed grade it
removed the input buffer of ``reg_addr[2]``, so that the port drove nine cells directly. In the block,
``core_rst_n`` kept its buffer at placement, and the setup repair after the clock tree removed it, so the port met the two flops of its
synchronizer. Releases 1.0 and 1.1 passed the same item because neither removal was chosen on their netlists.

The views fault has the same cause. ``reg_addr[3]``'s worst path passes a NOR2 whose other input was the
unbuffered ``reg_addr[2]``. The model writer leaves a port's last input transition in place when it sweeps the
next port, so ``reg_addr[2]`` stood at 317 ps while ``reg_addr[3]`` was timed, the NOR2's output slew rose from
87.6 to 149.9 ps and the path took 13.6 ps more. The same session with that transition set by hand gave 782.3 ps
of arrival, or 755.7 ps of setup, beside the model's 755.0 ps. The model was pessimistic, but the check holds it
to the layout within 2 ps either way, and the unbuffered port was the fault.

Fix (commit 6860d04). After ``buffer_ports``, every input other than a clock that still meets anything but one
buffer gets one (only the scan inputs did before), and every input buffer is
set dont-touch before repair, in both levels. At placement both levels meet each input with one buffer. The block
placed at +115.5 ps as in run 29, and the speed grade at +44.4 ps (+50.6 ps in run 29).

The run was stopped once the failures were understood. The remaining checks had not run: at that point the block
had passed 12 checks, the speed grade 14 and the ECO 9 (its frozen check open on its 'tool:' row as before), and
16 of the 17 own checks had passed.

The table's row takes overflow 0 from the global router's final congestion report and the design area (13,712 um2)
from the final database's area report. The DRC column stays empty, since the sign-off was stopped before its DRC
check ran.
