ECOs on the routed layout
=========================

Hold ECO of the routed top
--------------------------

Hold repair runs before detailed routing, on estimated wires. Once the top
is routed and extracted, an end can read a fraction of a picosecond short of
hold at FF while its path has too little setup slack at SS for another hold
buffer. ``make eco-top`` mends such ends on the routed database, after
``make gds-top``, without moving a wire:

#. A session at FF reads the final database with the parasitics that the
   flow's stage report extracted, and lists each end under
   ``ECO_HOLD_MARGIN`` (11 ps) of hold with the cells of its path, from the
   end back to the start (``flow/scripts/hold_eco_find.tcl``).
#. A session at SS takes each end's candidates in that order and gives the
   first one the same cell at the next slower threshold voltage (SLVT to
   LVT, LVT to RVT). The swap stands only if the worst setup path through
   the cell still has ``ECO_SETUP_MARGIN`` (10 ps) at SS; otherwise it is
   taken back and the next candidate is tried
   (``flow/scripts/hold_eco_apply.tcl``).
#. The swapped database replaces ``6_1_fill.odb``, the routed one is kept as
   ``6_1_fill_routed.odb``, and the stock flow's final report and GDS merge
   run again from it. The stage reports and the clock report follow at both
   corners.

#. The swaps run in two rounds, so that an end that one swap left short
   gets a second cell, or the same cell one flavour further
   (``ECO_ROUNDS``).
#. Two rounds of buffer chains follow for the ends still under the margin
   (``ECO_INSERT_ROUNDS``, ``flow/scripts/hold_eco_insert.tcl``). A session
   at FF lists each end's input pins on its path whose net also drives other
   loads, from the end back. A session at SS takes the first pin whose worst
   setup path keeps ``ECO_SETUP_MARGIN`` with the chain's delay added, at
   25 ps a ``BUFx2_ASAP7_75t_R``, and sizes the chain at 10 ps a buffer at
   FF. ``flow/scripts/hold_eco_route.tcl`` then builds the chains in the
   stock flow's session, legalizes only the new cells, fills the rows again
   and routes the changes incrementally. A chain before a branch pin delays
   the short path alone, so the longer paths through the net's other loads
   keep their setup.

A swap keeps the cell's footprint and pins, so placement, routing and the
extracted parasitics stay as they are. A chain adds cells and wires, which
the router joins without a violation. Each corner is read in a session of
its own, because with both corners loaded a generated clock takes the slow
corner's latency at FF too, and the hold figures of such a session are
wrong. Where no end is under the margin, the layout stays as ``make gds-top``
left it, so the target can run twice. ``make signoff`` runs it after the
flow.

The ECO of run 026 swapped one cell on the path from ``tp0_valid`` to
``u_port0.u_ingress.sender_credits[3]``:

========================  =================  =================
cell ``_33187_``          hold at FF         setup at SS
========================  =================  =================
AND2x2, LVT (routed)      -0.3 ps            +21.0 ps
AND2x2, RVT (after ECO)   +1.9 ps            +11.4 ps
========================  =================  =================

These are the flow's stage reports of the top's worst end at each corner.
On the layout of run 028 the ECO again swapped that cell, AND2x2 LVT to RVT
on the same end (``u_port0.u_ingress.sender_credits[3]``, -0.81 ps before),
after which the flow's reports read +1.3 ps of hold at FF and +10.7 ps of
setup at SS.

Release 1.1 (run 050) needed the chains on the transport input path from
``tp0_valid``, whose cells were all at RVT after the swaps::

  hold_eco_insert: u_port0.u_ingress.sender_credits[0]$_DFF_P_/D hold -21.05 ps at FF: 3 buffers before _32798_/A, setup through it about 56.3 ps at SS after

Two rounds placed 15 buffers, after which the flow read +9.2 ps of hold at
FF and sign-off +10.6 ps.

Release 1.2 (run 053) first kept the margin at 6 ps. The ECO swapped three
cells and placed one buffer, and sign-off read +7.5 ps on ``tp1_valid`` into
``u_port1.u_ingress.sender_credits[2]``, below release 1.1. With the margin
at 11 ps the two swap rounds moved four cells each on the ``tp1_valid``
paths, two chain rounds placed five buffers, and sign-off read +11.7 ps at
FF with +28.4 ps of setup at SS.

SKEW acknowledge ECO of release 1.0
-----------------------------------

This ECO belongs to release 1.0, commit 1a96671, which holds the files named
here. Release 1.1 has the change in its RTL.

Release 1.0 carries one functional change made after RTL freeze: the
slice's SKEW acknowledge leaves reset high, so that a SKEW request left over
from power-up is never taken (:doc:`verification`). The frozen RTL in
``rtl/`` and the flow's scripts stay as they are, so ``make`` still rebuilds
the frozen layout, and the change is made on that layout by
``make skew-eco``:

#. ``eco/skew_acknowledge.patch`` is applied to a copy of ``rtl/`` in
   ``build/eco/source``, beside design descriptions that name the copy, and
   the patched slice is synthesized into ``build/eco/usb4_tx_slice/synth``.
#. ``eco/skew_acknowledge.tcl`` reads the routed slice's final fill stage in
   the flow variant ``eco``. It finds ``u_config_sync.acknowledge_q``, the
   synchronizer's second stage and the gate in front of the register, and
   stops unless that gate is an AND2 of the reset and the inverted
   synchronizer output. It swaps the AND2 for a NAND2x1 of the same width in
   its place, moves the request input to the synchronizer's QN, and routes
   the four nets whose pins changed. The stock flow's final report and GDS
   merge then run in the variant. ``make skew-eco-fails`` runs the script on the
   changed slice, where it must stop on the NAND2.
#. The slice's abstract and timing views are written again from the changed
   layout, one corner a session, and the top's GDS is merged again with the
   changed slice in the top's variant ``eco``. The top's database, DEF and
   netlist stay those of the frozen top.

``signoff/usb4_tx_slice_eco.toml`` signs the changed slice off against the
patched RTL's synthesis, with a ``[frozen]`` table that holds ports, pins,
pin order, outline, placement and clock tree, and goals of no cell added,
removed or moved and at most four nets routed again.
``signoff/usb4_tx_eco.toml`` signs the top off with the changed slice's views
and run. ``make equiv-skew-eco`` proves the changed netlist equal to the
patched RTL, and ``make report-skew-eco-path`` gives the setup and hold into
the acknowledge before and after the change
(``runs/046_skew_acknowledge_eco.rst``).

