Top routed to GDS from a clean build
====================================

``make gds-top`` was run with an empty build folder, so the slice was
synthesized, routed and written out as views first, and the top went from
synthesis through the clock trunks, global and detailed routing and filler
cells to the merged GDS, in about 3 minutes on 8 threads. It read the work tree's
constraints, in which the flow's SDC no longer asks for setup on
``scan_en``, and RTL in which the slot registers load on every slot step.
``make route-top``, ``cts-top`` and ``grt-top`` then wrote their stage
reports from the same databases.

Two failures on the way
-----------------------

The final report stopped on the power mesh, whose M8 and M9 have no
resistance in the platform::

  [ERROR PSM-0021] Resistance map constains invalid values.

A hook before the final report gives them the extraction rules' values. The
report then read a worst drop of 15.9 mV on VDD and 17.9 mV on VSS, with
its own default feed points, which are not the bumps of the specification.

A first clean build failed the clock report at the slow corner, with
``clk_tx`` spread over 155 ps: the padding, then inserted after the tap's
buffer, moved a port tree by 97 ps in one step. Run 012 gives the cause and
the fix.

Results
-------

Extracted parasitics, one corner a session.

=============================  ================  ================
Figure                         Slow corner       Fast corner
=============================  ================  ================
Setup, ``clk_tx``              +11 ps            +168 ps
Setup, ``div2``                +14 ps            +299 ps
Setup, ``div4``                +1,068 ps         +1,535 ps
Setup, ``clk_ring``            +3,643 ps         +4,195 ps
Hold, worst                    +24 ps            +11 ps
Router violations              0
Cell area, utilization         44,655 um2, 49%
Hold buffers                   3,484
Clock padding buffers          49
=============================  ================  ================

The worst setup paths at the slow corner are the transport input
``tp1_valid`` into ``u_port1.u_ingress.sender_credits[3]``, against the
300 ps budget, and the port ``scan_out[2]`` on ``div2``. The flow check of the routed top passes all eight of its
checks, the floorplan check all 44, and the routed netlist is equal to the
RTL::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

Clocks, from ``make report-clocks``:

===========================================  ==================  ==================
Figure                                       Slow corner         Fast corner
===========================================  ==================  ==================
latest full-rate register (limit 650 ps)     549 ps              313 ps
latest divided-clock register (limit 765)    578 ps              317 ps
``clk_tx`` skew, divider aside               69 ps               60 ps
``div2`` inside the slices                   532 to 578 ps       289 to 317 ps
``div4`` inside the slices                   479 to 490 ps       266 to 276 ps
``clk_ring``, top and slices                 368 to 393 ps       218 to 237 ps
beats, ``div2`` after ``clk_tx``             +30 to +86 ps       +10 to +41 ps
credits, ``clk_tx`` after ``div2``           -93 to -37 ps       -45 to -14 ps
``rst_div``, ``div4`` after ``clk_tx``       -6 to +5 ps         +11 to +20 ps
``div4`` less ``div2`` at the slice pins     -7 to +5 ps         -5 to +6 ps
===========================================  ==================  ==================

``make report-clocks-fails`` runs the same report with a ``clk_tx``
insertion limit of 100 ps and sees it fail on that check at both corners::

  FAIL tx_insertion: 548.8 ps to the latest full-rate register, limit 100

Not checked
-----------

The sign-off command was not run on the top. The kit's DRC and LVS decks,
the shift mode, flat timing through the slices and IR drop with the bumps
of the specification were not run. The clock figures rest on the slices'
timing models and on the SRAM's typical-only view, so they are estimates
for the slices' inside and the SRAM pins. There is no metal fill, because
the platform has no density rules for it.
