make signoff from a clean build, all steps passing
=================================================

``make signoff`` ran once, on 8 cores, in a fresh checkout of commit 8b4690a
with an empty ``build/``. It rebuilt the slice (synthesis, layout, views)
and the top (synthesis, layout to GDS, hold ECO), ran the sign-off command
in full on the slice and then on the top, and then the project's own checks
and reports. It took about 51 minutes.

Steps::

  signoff: signoff-build passed
  SIGNOFF PASS usb4_tx_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  signoff: signoff-slice passed
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: signoff-top passed
  signoff: ci-checks passed
  signoff: xcheck passed
  signoff: report-clocks passed
  signoff: flat-timing passed
  signoff: report-latency passed
  signoff: views passed
  signoff: 9 steps passed; failed: none

The checkout stood outside the project's folder, where the sign-off
command's ``lock`` check finds no lock to compare with and reports N/A. In
the project's own folder ``signoff lock`` passed on the same commit (``LOCK PASS``, 0 of
2 locked files missing or changed), and so did the ``lock`` check of the
slice's and the top's runs of run 028.

The sign-off figures of both levels equal those of run 028 to the last
digit (every figure of both ``report.json`` files), and so do the flat
timing's checks and slacks, the clock reports and the latency report. The
figures are in ``runs/028_flat_port_budgets.rst``,
``doc/timing_reports.rst`` and ``doc/clocking.rst``; in short:

==============================  ====================  ====================
figure                          slice                 top
==============================  ====================  ====================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup, worst                    +133.1 ps             +16.1 ps (func SS)
hold, worst                     +5.6 ps               +4.7 ps (FF)
IR drop (limit 1% / 2%)         0.20%                 1.68% VDD, 1.35% VSS
DRC                             0                     0
mutants, all / control          29 of 30 / 20 of 20   28 of 30 / 17 of 20
flat timing                     -                     47, 47, 27 and 27 checks passed
                                                      (func SS, FF; shift SS, FF)
latency, routed, port 0         -                     21.12 ns SS, 20.80 ns FF
==============================  ====================  ====================

CI's script (``.ci/run``, empty ``HOME``) then ran in a fresh checkout of
commit 0ad440d, which holds this record and the documents: ``ci-function``,
``ci-flow``, ``ci-early`` and ``ci-checks`` passed (4 passed, 0 failed).
