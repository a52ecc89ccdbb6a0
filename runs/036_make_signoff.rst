Make signoff with the IR report
===============================

Run 036 is ``make signoff`` in the project's folder at commit b3e41cf, which
adds the project's IR report at 4 mW per SRAM (``make report-ir``, run 035)
as a step of its own. Commit 54ffb4b, which changed only the run records,
the README, the tools table and the reason text of a ``signoff/pending``
row, landed while it ran. It emptied both levels' build folders, rebuilt
them and ran every step in 40 minutes::

  signoff: signoff-build passed
  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  signoff: signoff-slice passed
  SIGNOFF PASS usb4_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: signoff-top passed
  signoff: ci-checks passed
  signoff: xcheck passed
  signoff: report-clocks passed
  signoff: flat-timing passed
  signoff: report-latency passed
  PASS ir_drop VDD 11.659 mV (1.67% of 0.70 V) at hold16603,VDD,M1,176.2290,1.3500, limit 2.0%, 202032 nodes
  PASS ir_drop VSS 8.613 mV (1.23% of 0.70 V) at sram_clock_buffer_6,VSS,M1,475.5240,148.5000, limit 2.0%, 202032 nodes
  PASS ir_drop_levels VDD 1.67% (usb4_tx) + 0.20% (usb4_tx_slice) = 1.87%, limit 3.0%
  PASS ir_drop_levels VSS 1.23% (usb4_tx) + 0.19% (usb4_tx_slice) = 1.42%, limit 3.0%
  signoff: report-ir passed
  signoff: views passed
  signoff: 10 steps passed; failed: none

Both ``report.json`` files say ``"release": true``. Their figures equal
those of run 034: slice setup +133.1 ps (func SS), hold +5.6 ps (shift FF),
IR drop 0.20%, 5.90 mW; top setup +16.1 ps (func SS), hold +4.7 ps (FF),
IR drop 1.68% VDD at 8.09 mW per SRAM, 137.6 mW, DRC 0 (179,150 stock-block
markers not judged); mutants 29 of 30 at both levels, control 20 of 20 in
the slice and 18 of 20 at the top. The IR report's figures equal run 035's.

Not run here: ``make latency-sweep`` and ``make report-ir-fails``, whose
inputs did not change since runs 034 and 035.

CI's script (``.ci/run``, empty ``HOME``) then ran in a fresh checkout of
commit f126393, which holds this record: ``ci-function``, ``ci-flow``,
``ci-early`` and ``ci-checks`` passed (4 passed, 0 failed) in 26 minutes.
