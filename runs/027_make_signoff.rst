make signoff from a clean build
===============================

``make signoff`` ran once, on 8 cores, in a fresh checkout of commit 6a77564
with an empty ``build/``. It rebuilt the slice (synthesis, layout, views)
and the top (synthesis, layout to GDS, hold ECO), ran the sign-off command
in full on the slice and then on the top, and then the project's own checks
and reports. It took about 55 minutes.

Steps::

  signoff: signoff-build passed
  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  signoff: signoff-slice passed
  SIGNOFF PASS usb4_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: signoff-top passed
  signoff: ci-checks passed
  signoff: xcheck passed
  signoff: report-clocks passed
  signoff: flat-timing FAILED
  signoff: report-latency passed
  signoff: views passed
  signoff: 8 steps passed; failed: flat-timing

The rebuilt layouts gave the figures of runs 025 (slice) and 026 (top) to
the last digit, and the hold ECO made the same single swap. The top's
``record`` check compared its figures with ``runs/signoff.csv`` and passed.

==============================  ====================  ====================
figure                          slice                 top
==============================  ====================  ====================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup, worst                    +133.1 ps             +17.0 ps
hold, worst                     +5.6 ps               +4.0 ps
IR drop (limit 1% / 2%)         0.20%, 1.37 mV        1.33%, 9.34 mV
DRC                             0                     0
mutants, all / control          29 of 30 / 20 of 20   28 of 30 / 17 of 20
power at TT                     5.90 mW               137.4 mW
==============================  ====================  ====================

The one failed step is flat timing, with the three flat-only port budgets
listed in ``signoff/pending``: ``div4`` setup -324.8 ps from ``scan_in[6]``
into ``u_slice6`` (``func`` at SS), and ``clk_tx`` hold -21.3 and -22.3 ps
from ``tp0_valid`` into ``u_port0.u_ingress`` (``shift`` at SS and FF). All
named crossings pass. The design is therefore not signed off.

After this run, commit dca8c65 changed the bench (ring hand-over and the
all-phase latency sweep). The sign-off command's bench and coverage checks
passed on it at both levels (``--only bench,coverage``); its mutant and
gate-level checks were not run again on it.
