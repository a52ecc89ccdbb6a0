Slice, first route
==================

The placed slice of run 001 (clean rebuild) went on through the clock tree
and detailed routing with the stock steps and the project's hooks, to see
that the route targets work end to end. Nothing of the clock structure of the
plan is in it yet: the tree is the stock tree builder's, and the constraints
were not read again after it, so the port budgets still count from ideal
clocks.

The router reported no violations (``5_route_drc.rpt`` is empty). The routed
database, timed at the slow corner with propagated clocks and parasitics
estimated from global routing, gave::

  worst slack max 8.06
  worst slack min 28.68
  tns max 0.00
  Design area 2071 um^2 39% utilization.

=====================  =============  =============
Figure                 Placed         Routed
=====================  =============  =============
Setup, slow corner     +0.244 ns      +0.008 ns
Hold, slow corner      -0.115 ns      +0.029 ns
Cell area              1,886 um2      2,071 um2
Utilization            35%            39%
Router violations                     0
=====================  =============  =============

Not checked: the fast corner, extracted parasitics, the sign-off command, and
timing with the constraints read again after the tree.
