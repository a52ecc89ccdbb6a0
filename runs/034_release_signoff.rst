Make signoff with the release bars
==================================

Run 032 ran the sign-off command with ``--release`` on the top as run 031
left it, to see whether the release bars hold with the two project rows of
``signoff/pending``. It gave ``SIGNOFF PASS usb4_tx: 30 passed``, with the
record check inside its limits. ``make signoff`` now passes
``--release`` to both levels (``SIGNOFF_RUN_FLAGS``).

Run 034 is ``make signoff`` in the project's folder at commit cec1a3b,
which holds the reference model and bench of run 033 and the release bars.
It emptied both levels' build folders, rebuilt them and ran every step in
49 minutes::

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
  signoff: views passed
  signoff: 9 steps passed; failed: none

Both ``report.json`` files say ``"release": true``. The layout figures
equal those of runs 028, 029 and 031, so the new bench changed nothing
that the layout checks see. The bench's figures stay as before; the
mutant scores are:

====================  ====================  ====================
mutants               slice                 top
====================  ====================  ====================
all                   29 of 30              29 of 30
control               20 of 20              18 of 20
====================  ====================  ====================

==============================  ====================  ====================
figure                          slice                 top
==============================  ====================  ====================
setup, worst                    +133.1 ps (func SS)   +16.1 ps (func SS)
hold, worst                     +5.6 ps (shift FF)    +4.7 ps (FF)
IR drop (limit 1% / 2%)         0.20%                 1.68% VDD
DRC                             0                     0
flat timing                     -                     47, 47, 27 and 27 checks passed
latency, routed, port 0         -                     21.12 ns SS, 20.80 ns FF
==============================  ====================  ====================

Not run here: ``make latency-sweep``, whose inputs did not change.

CI's script (``.ci/run``, empty ``HOME``) then ran in a fresh checkout of
commit 21d839a, which holds this record: ``ci-function``, ``ci-flow``,
``ci-early`` and ``ci-checks`` passed (4 passed, 0 failed) in 28 minutes.
