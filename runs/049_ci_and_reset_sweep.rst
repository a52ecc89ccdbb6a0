CI on the release and a sweep of the reset runs
===============================================

Local CI (``.ci/run`` with an empty HOME, from a clean clone) passed 4 of 4
steps on commit 89f1d6c in 19 minutes, as it had on the release commit
1a96671 in 20 minutes (run 048). Both runs include the ECO steps of the
flow job and the lock, design and bench checks of the ECO configurations::

  ci-flow: skew-eco passed in 26 s
  ci-flow: check-flow-skew-eco passed in 1 s
  ci-flow: equiv-skew-eco passed in 4 s
  4 passed, 0 failed

The bench runs each reset case from one set of random power-up contents.
``make reset-sweep`` runs ``reset_both``, ``reset_tx`` and ``reset_ring``
from 40 seeds each, where a seed sets both the register contents and the
run's own random choices. It took 3 minutes 19 seconds on the ECO's
patched RTL and about a minute for ``reset_both`` alone on the frozen RTL,
after an 8-minute compile:

==============  =======================  ==========================
run             patched RTL (release)    frozen RTL in ``rtl/``
==============  =======================  ==========================
``reset_both``  40 of 40 pass            31 of 40 pass
``reset_tx``    40 of 40 pass            not run
``reset_ring``  40 of 40 pass            not run
==============  =======================  ==========================

On the frozen RTL, seeds 7, 11, 13, 19, 21, 32, 37 and 39 end with the
power-up SKEW fault, a frame that starts inside a PHY word::

  ERROR 6321.86 ns: slice 3 frame starts at bit 36 of a PHY word, so its skew line does not run at SKEW 0

At seed 4 the stale delay lies beyond the skew line, and the line's own
assertion stops the run::

  [376.00 ns] %Error: slice_skew_line.sv:108: Assertion failed in usb4_tx_tb.dut.u_slice2.u_skew_line: skew delay beyond the line

The sweep thus fails on the fault that the ECO mends and passes with the
ECO. It found nothing at the port's LANE_CFG receiver, whose form is that of
the faulty SKEW receiver, in 120 random starts. This lowers the weakness
listed for it but does not prove that receiver correct.
