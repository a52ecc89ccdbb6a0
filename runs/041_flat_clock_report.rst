Clock insertion and skew from the flat routed block
===================================================

The clock report of the top (``make report-clocks``) read the slices'
insertion from their timing models. The specification asks for insertion
and skew from the final routed database, so ``make report-clocks-flat``
(``scripts/report_clocks_flat.tcl``) now times the routed block as one
design: the top's and the slice's final netlists with the slice under every
``u_slice*`` instance, each level with the sign-off command's parasitics
(``read_spef -path`` for each slice copy), the top's functional constraints,
one corner a session. It judges insertion against 650 and 765 ps, the skew of
each clock against 120 ps, every register pair on a timing path between
``clk_tx``, ``div2`` and ``div4`` against 120 ps, and the ``div4`` less
``div2`` arrival at each slice's pins against the window that the slice's own
constraints assume (40 ps either way, read from its crossing uncertainties).
It fails on a file that it cannot read, a loaded driver without parasitics,
a register without a clock and a crossing of the plan without pairs.

The report runs in the router's timer, as the flat timing does. OpenROAD
with the hierarchy kept left 690 nets across the slice boundaries only
partly annotated (no wire delay from a slice tap to the slice's first clock
buffer), and its ``report_clock_latency`` counted a generated clock's source
latency twice.

On the layout of runs 028 to 037, both corners passed 24 checks::

  PASS tx_insertion: 546.3 ps to the latest of 5755 full-rate registers and SRAM pins (8 SRAMs), limit 650
  PASS divided_insertion: 594.0 ps to the latest of 27568 div2 and div4 registers, 0 of them outside the slices, limit 765
  PASS skew_clk_tx: 67.5 ps, 478.8 to 546.3 ps over 5755 registers and SRAMs, the divider's two registers aside
  MISS skew_clk_tx_divider: 478.5 ps, 67.8 to 546.3 ps with the divider's two registers at 67.8 to 67.8 ps, 411.0 to 478.5 ps ahead of the rest, LISTED in signoff/pending under clocks_divider_skew
  PASS pairs top clk_tx to slice div2: 552 pairs, 49.0 to 75.5 ps, worst +75.5 ps at u_port1.u_lane_map.slot_data[37]$_DFFE_PP_/CLK -> u_slice4/u_in_fifo.input_data_q[37]$_DFF_P_/CLK
  PASS pairs slice div2 to top clk_tx: 16 pairs, -73.5 to -48.3 ps, worst -73.5 ps at u_slice5/u_in_fifo.credit_q$_DFF_P_/CLK -> u_port1.u_lane_map.credit_sample[1]$_DFFE_PP_/CLK
  PASS pairs slice div4 to div2: 3672 pairs, 76.5 to 96.1 ps, worst +96.1 ps at u_slice4/rst_skew_q$_DFF_P_/CLK -> u_slice4/u_skew_line.entry_active_q[10]$_DFF_P_/CLK
  PASS pin_window: div4 reaches the pins -6.4 to +1.1 ps after div2 in 8 slices, window +0.0 plus or minus 40.0 ps
  clocks_flat slow insertion_tx 546.3 insertion_divided 594.0 skew_tx 67.5 skew_div2 20.3 skew_div4 10.6 skew_ring 20.8
  clocks_flat fast insertion_tx 306.6 insertion_divided 327.5 skew_tx 63.5 skew_div2 16.3 skew_div4 9.8 skew_ring 21.1

``make report-clocks-flat-fails`` runs the report on slice constraints whose
crossings between ``div2`` and ``div4`` carry no more uncertainty than their
clocks (``tests/cases/slice_window_closed.sdc``), and the report fails on
the pin window, as it must::

  FAIL pin_window: div4 reaches the pins -6.4 to +1.1 ps after div2 in 8 slices, window +0.0 plus or minus 0.0 ps

A wrong slice SPEF path (``FAIL spef``) and a pending file without the
divider's key (``FAIL skew_clk_tx_divider``) failed it too, in runs that are
not kept as targets.

=============================  ===================  ===================
figure, slow corner            model report         flat report
=============================  ===================  ===================
``clk_tx``                     481.8 to 547.1 ps    478.8 to 546.3 ps
``div2``                       557.0 to 592.9 ps    573.7 to 594.0 ps
``div4``                       490.8 to 506.1 ps    495.3 to 505.9 ps
beats (slot into ``div2``)     +29.7 to +83.5 ps    +49.0 to +75.5 ps
credits (``div2`` into top)    -85.5 to -27.4 ps    -73.5 to -48.3 ps
=============================  ===================  ===================

The models' ``min_clock_tree_path`` tables put the earliest ``div2`` register
about 17 ps too early, and the model report paired a lane's slot registers
with the earliest and latest register of the slice, where the flat report
takes only the registers on a path. The two reports also read different
extractions of the top.

Not checked: the shift mode and the forwarded ``phy{s}_clk`` outputs. Pairs
are taken from setup paths, with 16 paths from or to ports left out. OpenSTA
alone put every ``clk_tx`` register 3.4 ps earlier than the router's timer
(the delay of ``u_clkdiv.u_tx_mux``, whose two inputs share one net), and the
cause was not settled. The pairs between ``div2`` and ``div4`` inside the
slices, which the model report never checked, reach -95.3 and +96.1 ps at
SS, 24 ps inside the limit. The sign-off command's ``SS.spef`` and ``FF.spef``
are the same file on this kit, so the corners differ only in their Liberty.
