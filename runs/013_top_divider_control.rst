Divider control registers between two trees
============================================

With the trunks of run 012 and every ``clk_tx`` register padded into one
band, the only functional setup misses at the slow corner after the tree
ran from the reset sequencer into the divider registers::

  u_reset_seq.div_stop$_DFFE_PP_/QN -> ... -> u_clkdiv.div4_q$_DFFE_PP_/D
     548.1  clock network delay, launch
      32.8  clock network delay, capture
     -80.2  slack (VIOLATED)

Cause
-----

The divider registers take ``clk_tx`` from the pin, ahead of the ``clk_tx``
copy of the output stage, as the specification places them. Every other
``clk_tx`` register sits about 480 ps later, because the band follows
``div2`` inside the slices, which is the trunk, the divider register's
clock-to-output and the slice's own tree. No padding of the divider can close
that gap, since the band moves with the divider. The data path itself is
211 ps.

Fix
---

The registers whose outputs reach the divider registers' D pins
(``div_stop`` and ``div_clear``, found by their fan-in) get a tree of their
own from the trunk root. After the other taps are padded, the padding script
reads the worst setup slack into the divider and into these registers, with
the flow's derates, and moves their tree by half the difference::

  Clock padding: setup slack 190.3 ps into the divider, -85.4 ps into its control registers
  Clock padding: clk_tx_tree_control       2 sinks   243.5 ->   378.1 ps, target   381.4, 5 buffers

The split leaves two register pairs on ``clk_tx`` apart by more than the
specification's 120 ps of skew within a domain: 312 ps from the
divider registers to their control registers and 145 to 215 ps from the
rest of ``clk_tx`` to these. The clock report lists both as a NOTE and
judges the domain's skew without the four registers. Their paths are timed
like any other and meet setup and hold at both corners.

==========================================  ===============  ===============
Worst setup slack, slow corner              band only        control tree
==========================================  ===============  ===============
into ``div2_q`` and ``div4_q``              -80.2 ps         +61.6 ps
into ``div_stop``                           met              +86.0 ps
==========================================  ===============  ===============

The first column is the ``4_cts`` stage of the first padded build, the second
the final routed design with extracted parasitics. Hold on these pins is at
least +49.3 ps at the fast corner.

Open
----

The 120 ps skew target cannot hold between the divider registers and the
registers that start and stop them while the divider takes ``clk_tx`` from
the pin. That needs a decision in the specification: either these pairs are
exempt, as the report treats them, or the divider register moves behind the
``clk_tx`` copy of the output stage, which adds that stage to both divided
clocks.
