make signoff under the final limits
===================================

``make signoff`` ran from a clean clone of commit 6261cec with an empty
``build/`` on 8 cores, from 16:13 to 17:09. That commit holds the final
limits, the record of run 037, the trial targets, the output-hold report and
the new views and comparison, with the bench of run 036. It rebuilt both
levels to the layout of runs 028 to 037 and passed all 11 steps::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 11 steps passed; failed: none

The record check compared the run's figures with run 037's and passed, so
the layout and its figures are those of run 037. The lock check is not
applicable in a clone outside the project's folder, and the project's own
lock check (``make ci``) runs it. The flat clock report joined the steps
after this commit and ran on the same layout as run 041.
