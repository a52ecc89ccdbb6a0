Slice, outline from a first route at 31 entries
===============================================

The slice was synthesized at ``SKEW_DEPTH`` = 31, set as a top-level
parameter of synthesis while the RTL's default still read 24, and taken
through detailed routing in a first outline of 69.12 x 51.84 um. That
outline came from the synthesized area, the 30% growth of run 003 and the
4:1 die (see the floorplan guide).

::

  Note: [FLOW-040] 11146 cells, 3520 of them registers, area 1795.0; the clock
  of 1367 ps is met with 82 ps to spare
  Design area 2285 um^2 68% utilization.

The route grew the cell area by 27%, a little less than run 003, so the
core of 3,348 um2 came out at 68.2%. The height was cut by two rows of rail
pairs to 50.76 um, which gives a core of 3,275 um2 (run 007). The width
stays, so the die keeps its 4:1 ratio and the gap between the slice row and
the SRAMs grows from 10.8 to 11.88 um.

=====================  ================  ================
Figure                 Run 001 outline   Trial outline
=====================  ================  ================
Slice die              76.032 x 74.25    69.12 x 51.84
Core                   5,356 um2         3,348 um2
Routed cells and taps  2,071 um2         2,285 um2
Utilization            39%               68.2%
Setup, slow corner     +8 ps             +11 ps (div4)
Router violations      0                 0
=====================  ================  ================

The fast corner missed hold on ``rst_div`` by 41 ps, as in run 007, which
gives the cause.
