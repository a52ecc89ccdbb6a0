Top clock trunks and padding
============================

The top's clock structure is built by ``flow/scripts/clock_trunks.tcl``
before the tree builder runs. It places three alike trunks for ``clk_tx``,
``div2`` and ``div4`` on the spine just north of the slices (root at the
centre, a repeater halfway to each port, then one buffer for each branch to
the slice pairs, the slices and the slice taps), moves the slice clock pins
and the ``clk_tx`` registers onto the taps, and leaves the tree builder only
the ``clk_tx`` tap nets and ``clk_ring``. ``flow/scripts/clock_padding.tcl``
then pads each ``clk_tx`` tap after the tree. The first builds were judged
in a session on the placed database, with the clock report
``scripts/report_clocks.tcl`` at the slow corner.

Cause
-----

The placed netlist of run 011 had lost half of the divider's output stage.
The placer's buffer removal had taken out ``u_tx_buf``, ``u_tx_out``,
``u_div2_out`` and ``u_div4_out``, so ``clk_tx`` reached its bypass
multiplexer straight from the pin::

  u_clkdiv.u_tx_mux.u_cell AO22x2_ASAP7_75t_R   A1 -> clk_tx   B1 -> clk_tx

With the stages kept, the divided clocks still came about 200 ps behind the
``clk_tx`` copy, not the 80 ps of the plan, and ``div2`` 40 ps behind
``div4``. The divider registers were ``SDFHx1``, and ``div2_q`` drove its own
next state, the scan chain and the clock through an ``INVxp33``::

  71.3   13.7 ^ u_clkdiv.div2_q$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  118.8 147.5 v u_clkdiv.div2_q$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   69.9  58.0 ^ _21430_/Y (INVxp33_ASAP7_75t_R)
   16.0  52.2 ^ u_clkdiv.u_div2_buf.u_cell/Y (BUFx4_ASAP7_75t_R)

Fix
---

A hook before the floorplan marks the twelve cells of the three output
stages ``dont_touch``. The trunk script gives both divider registers the
same ``SDFHx4``, a clock inverter of their own (``INVx3``) beside them, and
puts their logic loads behind one ``BUFx2``, so each register drives two
small pins::

   25.6  89.4 v u_clkdiv.div2_q$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
   17.4  14.8 ^ div2_clock_inverter/Y (INVx3_ASAP7_75t_R)
   14.0  33.7 ^ u_clkdiv.u_div2_buf.u_cell/Y (BUFx4_ASAP7_75t_R)

Each slice tap stands halfway between the slice's ``clk_div2`` and
``clk_div4`` pins, which lie 33.4 um apart, so both pins hang on equal
wires. Each lane's slot registers hang on the slice's ``clk_tx`` tap, and
the padding aims them at ``div2`` inside the slice, read from the slice's
timing model at the pin's slew, less 57.5 ps, the middle of the 0 to 115 ps
window. The port trees and the centre tree aim at the mean of the eight slot
targets. The padding inserts ``BUFx2`` ahead of the tap's own buffer until
the registers' mean arrival is within half a buffer of the target::

  Clock padding: clk_tx_tap_slice0        69 sinks   415.0 ->   538.7 ps, target   527.5, 5 buffers
  Clock padding: clk_tx_tap_slice2        69 sinks   446.7 ->   524.0 ps, target   527.5, 3 buffers
  Clock padding: clk_tx_tree_centre       41 sinks   404.5 ->   532.7 ps, target   527.2, 5 buffers

Two first choices did not hold. Inserted after the tap's buffer, the first
pad buffer drove the whole tree and one step moved a port tree by 97 ps, so
the port trees overshot by 40 ps and the domain's skew reached 155 ps after
routing. Ahead of the tap's buffer each step is 25 to 35 ps. The credit and
marker samplers first hung on the slice taps as well, but they stand by
their reader at the port centre, up to 110 um from their slice. Their
stretched leaves were estimated slower than they routed, and slices 3 and 7
came 30 ps late in the beat window (up to 112 ps of 115). They now hang on
the port trees, which are padded to the same band.

Results
-------

Slow corner, placement parasitics, no derates. The first two columns are
sessions on the placed database of run 011's settings, the last is the
``4_cts`` stage of the final build.

=================================  ==============  ==============  ==============
Figure                             first trunks    divider fixed   padded
=================================  ==============  ==============  ==============
``div2`` at the slice pins         553 to 562 ps   418 to 426 ps   421 to 422 ps
``div4`` less ``div2`` at pins     -47 to -38 ps   -7 to +2 ps     -3 to -2 ps
beats, ``div2`` after ``clk_tx``   264 to 365 ps   128 to 229 ps   33 to 86 ps
``rst_div``, ``div4`` after        334 to 345 ps   237 to 248 ps   -25 to -16 ps
``clk_tx``
latest full-rate register          562 ps          444 ps          603 ps
latest divided-clock register      741 ps          605 ps          601 ps
=================================  ==============  ==============  ==============

All ten checks of the clock report passed at both corners on ``4_cts``. The
tree builder kept every ``clk_tx`` tap within 5 ps of skew.

Not checked here: the paths between the divider registers and the reset
sequencer, which run 013 takes up.
