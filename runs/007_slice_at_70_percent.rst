Slice at 70% and the rst_div window
===================================

The slice was routed in its final outline of 69.12 x 50.76 um, with the
flow's SDC, both corners in repair, and the constraints read again after
the clock tree so that the port budgets count from the built tree. The stage
report reads the routed database with the extracted SPEF, one corner a
session.

============================  ==============  ==============
Figure                        Slow corner     Fast corner
============================  ==============  ==============
Setup, div2                   +131 ps         +354 ps
Setup, div4                   +12 ps          +165 ps
Setup, clk_ring               +3,867 ps       +4,298 ps
Hold, div2                    +23 ps          +8 ps
Hold, div4                    +51 ps          -41 ps
Router violations             0
Cells, taps                   13,639, 542
Hold buffers                  1,632
Utilization                   70.2% of 3,275 um2
============================  ==============  ==============

The hold miss and the tightest setup path are the same input::

  rst_div (in) -> hold1455 .. hold1462 -> rst_read_q      12.2 slack (MET), slow
  rst_div (in) -> hold1845 .. hold1852 -> rst_gear_q     -41.2 slack (VIOLATED), fast

The slice's budget for ``rst_div`` is -125 ps minimum and 2,350.5 ps maximum
against ``div4``. Hold at the fast corner needs about 133 ps between the pin
and the flop, and setup at the slow corner allows about 272 ps. A buffer
takes 2.1 times as long at the slow corner as at the fast one with the 5%
derates, so 133 ps of buffers cost 280 ps at the slow corner: no chain of
cells meets both. The repair stopped with::

  [INFO RSZ-9488] 7 endpoints that miss hold take setup slack, which setup repair has to win back.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

This is a fault of the budget, not of the layout. ``rst_div`` changes only on
a phase-0 cycle, so either the top pads the hold (a minimum nearer 0 at the
slice) or its maximum is taken over more than one ``clk_tx`` cycle with a
written argument. The constraints are outside the flow, so the miss stands.

The routed netlist is equal to the RTL (``make equiv-slice``, scan held off,
3 s). Not checked: the shift mode, signoff's own timing, IR drop.
