Top, reset sequencer at the die centre
======================================

The phase-count loop of run 008 was closed by holding part of the reset
sequencer in the clock-root region above the channel between slices 3 and 4,
beside the divider. Three sets of members were tried on the same netlist.

==========================================  =========  =========  =========
Members of the region besides ``u_clkdiv``  clk_tx     div2       div4
==========================================  =========  =========  =========
none (run 008)                              -12 ps     +110 ps    +41 ps
every ``u_reset_seq`` register              -120 ps    +64 ps     -260 ps
all but the two port enables                +52 ps     +114 ps    -260 ps
``quarters`` and ``state`` only             +45 ps     +9 ps      +43 ps
==========================================  =========  =========  =========

With the whole sequencer in the region, each port's enable register drove its
port's controller from the centre through four slew buffers::

  u_reset_seq.enabled[0]/QN -> ... load_slew9934 .. load_slew9937 ->
  u_port0.u_ctrl.state_request[4]/D                         -120 slack (VIOLATED)

Without the enables, ``div_released``, which drives ``rst_div`` to all eight
slices, reached the far slice through a chain of BUFx2 slew buffers, and
the slice's own setup time on that pin is 202 ps, most of it the hold
buffers of run 007::

  u_reset_seq.div_released/QN -> ... load_slew10019 -> u_slice7/rst_div
                                                           -259.6 slack (VIOLATED)

The region now holds only the sequencer's state and phase count, and the
registers that drive one port or the slice row are placed by their loads.
All placed slacks are positive at both corners, with scan flops, clock gates,
5% derates and the uncertainty in. The top's div2 margin of 9 ps leaves little
for the clock tree, and ``rst_div`` will come back when the trunks are built.
