Top placed with the slice's timing views
========================================

The routed slice of run 007 was written out as an abstract LEF and one
Liberty model for each corner (slow, typical, fast), each in a session with
that corner alone, from ``constraints/usb4_tx_slice.views.sdc``, which has no
port drivers. The top read the slow and fast models with the SRAM view in
its two corners, so the paths into and out of the slices are timed now. The
models give these insertion delays from the slice's clock pins:

==========  ===============  ===============
Clock       Slow corner      Fast corner
==========  ===============  ===============
div2        138 to 168 ps    74 to 92 ps
div4        68 to 76 ps      38 to 44 ps
clk_ring    54 to 61 ps      33 to 36 ps
==========  ===============  ===============

Inside the slice, div2 reaches its registers 60 to 90 ps later than div4,
because its tree has 3,328 sinks against 236. The top's trunks must allow
for that where they pad the slot registers toward the slice's div2.

The top was placed in the new outline of 609.12 x 152.28 um from 19,112
synthesized cells (5,951 registers; ``datapath_reset`` is now one register
for each port in the RTL). With ideal clocks at the slow corner::

  clock            wns_ns     tns_ns    hold_ns endpoints
  clk_ring          4.011        0.0      0.017      694
  clk_tx           -0.012     -0.012      0.021    12596
  div2               0.11        0.0      0.151      568
  div4              0.041        0.0      0.357        8

The one failing path is the reset sequencer's phase count, whose register
had drifted to x = 194 um while its next-state logic sat at x = 286 um, near
the die centre::

  u_reset_seq.quarters[1]/QN -> rebuffer8909 (19.8 fF) -> ... -> load_slew9802
  -> u_reset_seq.quarters[1]/D                              -11.8 slack (VIOLATED)

The divided clocks' paths into the slices now end at the slices' pins, with
the slices' own setup times. Run 009 places the sequencer.
