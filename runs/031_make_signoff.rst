Make signoff on the final bench, in the project folder
======================================================

``make signoff`` ran once, on 8 cores, in the project's own folder at commit
4ecbb06, which holds the bench, reference model and specification of run
030. It emptied the slice's and the top's build folders, rebuilt both levels
(synthesis, layout, views, top to GDS and hold ECO), ran the sign-off
command in full on the slice and then on the top, and then the project's own
checks and reports. It took 47 minutes.

Steps::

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

In the project's folder the ``lock`` check ran and passed at both levels (0
of 2 locked files missing or changed), where run 029 reported it N/A. Every
layout figure of both ``report.json`` files equals run 029's, as do the flat
timing's checks, the clock reports and the latency report, so the layout is
rebuilt exactly from the committed files. The bench's figures and the
mutant scores are those of run 030.

==============================  ====================  ====================
figure                          slice                 top
==============================  ====================  ====================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup, worst                    +133.1 ps (func SS)   +16.1 ps (func SS)
hold, worst                     +5.6 ps (shift FF)    +4.7 ps (FF)
IR drop (limit 1% / 2%)         0.20%                 1.68% VDD
DRC                             0                     0
mutants, all / control          29 of 30 / 20 of 20   29 of 30 / 18 of 20
coverage, lines / branches      100% / 100%           100% / 100%
flat timing                     -                     47, 47, 27 and 27 checks passed
                                                      (func SS, FF; shift SS, FF)
latency, routed, port 0         -                     21.12 ns SS, 20.80 ns FF
insertion, full-rate / divided  -                     547 / 593 ps SS, 305 / 324 ps FF
==============================  ====================  ====================

Not run here: ``make sim-four-state`` (run 030) and ``make latency-sweep``
(dca8c65), whose inputs did not change.
