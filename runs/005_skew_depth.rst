Slice size against SKEW_DEPTH
=============================

The slice was synthesized at the slow corner (RVT and LVT, registers kept)
with the skew line's depth at the bottom, the plan's value and the top of its
accepted range, to set the sizing parameter nearest the planned 30,000 cells.
The depth was overridden in the trial synthesis script only; the module
default was then set from the result.

==========  ======  =========  ==========  =====================================
SKEW_DEPTH  cells   registers  area (um2)  timing estimate at div2 (1,367 ps)
==========  ======  =========  ==========  =====================================
8           7,511   2,002      1,188       met, 229 ps to spare
24          10,076  3,058      1,612       met, 211 ps to spare
31          11,208  3,520      1,797       met, 161 ps to spare
==========  ======  =========  ==========  =====================================

The largest units at depth 24, with hierarchy kept, were the skew line (3,831
cells), the Reed-Solomon encoder (2,072), the gearbox (1,691), the input FIFO
(1,061) and the read stage (993). Each entry of the skew line costs about 160
cells, so even the top of the range leaves the slice about 18,800 cells below
its estimate.

Decision: SKEW_DEPTH = 31. The slice stays about 11,200 cells against the
estimate of 30,000; the slice outline and the die are sized from this count
(doc/floorplan.rst), not from the estimate.
