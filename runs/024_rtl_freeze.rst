RTL freeze
==========

The RTL is frozen at commit b2207b8, the last commit that changed ``rtl/``.
The first full pass of both levels called for one RTL change, the clearing
of the slice's PHY word register on ``rst_div`` (gate-level runs from random
starts, run 022). From here an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Outline
-------

=======================  ========================  =====================
item                     size                      area
=======================  ========================  =====================
die of the top           609.12 x 152.28 um        92,757 um2 (4:1)
core of the top          606.96 x 150.12 um        91,117 um2
die of the slice         69.12 x 50.76 um          3,509 um2
core of the slice        67.392 x 48.6 um          3,275 um2
slice utilization        70% target                69.6% routed
channels                 6.048 um between slices
=======================  ========================  =====================

The derivation is in ``doc/floorplan.rst``. The locked limit files carry no
outline, so the outline stands here and in the README; adding it to them is
left to the keeper of the limits.

Size at freeze
--------------

At ``SKEW_DEPTH`` = 31, the top of its range, the slice synthesizes to
about 11,144 cells against the estimate of 30,000, and the top's own logic
to 19,161 cells against 30,000. Neither level was padded.
