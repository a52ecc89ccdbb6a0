Sign-off under the final limits
===============================

The locked limits changed in two ways. Both levels now hold a goal on
``die_area_um2`` at the outline of RTL freeze (92,757 um2 for the top,
3,509 um2 for the slice), and the top's limits no longer add 4 mW to each
``fakeram_256x128``. The sign-off command had added that figure to the
4.09 mW of the SRAM's Liberty model, so it counted 8.09 mW per SRAM where
the specification counts 4 mW. The row ``sram_power_limit`` left
``signoff/pending`` with that change.

The sign-off command ran in full on the build of run 036 (the same layout)
with ``--record``, the slice first, to write the figures that moved into
``runs/signoff.csv``. Both levels gave SIGNOFF PASS::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===============  ===============
top figure                      run 036          run 037
==============================  ===============  ===============
power at TT                     137.6 mW         105.6 mW
macro power                     --               79.8 mW
IR drop (VDD)                   1.68%            1.67% (11.66 mV)
die area, goal 92,757 um2       92,756.8 um2     92,756.8 um2
==============================  ===============  ===============

The slice's figures did not move, and its die of 3,508.5 um2 meets its goal.
The IR drop barely moves, because its worst point is a hold buffer on a PHY
output at the south edge, far from the SRAMs. The project's own report at
4 mW per SRAM (``make report-ir``, run 035) stays the figure for both levels
together. ``--record`` cannot be combined with ``--release``, so this run is
no release run; the release run compares its figures with this record.
