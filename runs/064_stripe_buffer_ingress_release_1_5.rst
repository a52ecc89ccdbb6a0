Stripe buffer ingress rate, release 1.5
=======================================

Release 1.4 (commit e9f9b21) refused an ingress word in every cycle in
which the stripe buffer's pending write and a read met on one SRAM bank.
This run record covers the mend in ``rtl/tx_stripe_buffer.sv``, the tests
that show the fault and its mend, the new mutant survivors of the sign-off
command's draw, and the layouts of release 1.5 with their sign-off. Every
figure comes from the build of this session at 8 threads unless it names a
release. Release 1.4's figures come from run 061.

Cause and mend
--------------

When a read and the pending write addressed one bank, the read was
performed, the word stayed in the write register and ``in_ready`` was low
for that cycle. Reads issue at the striper's group rate, about 0.45 words a
cycle with two lanes and 0.56 with three, while writes advance every cycle,
so the write pointer met the read pointer's bank again every few reads. The
ingress FIFO passes at most one word a cycle, so a refused cycle was never
made up, and once the credit loop's slack in the FIFO was used every
conflict cost the sender a cycle.

Now the word goes to its bank at the next edge in every case, and a read of
that bank is held back one cycle (``read_clash``), which the four-entry
output queue absorbs. The write register never waits, so ``in_ready`` is
high whenever the buffer is not full. The bypass, the latency stages and the
output side are unchanged. The specification's "Stripe buffer" paragraph
and the interface's "Where requests meet" row give the new rule.

Tests
-----

The stripe buffer's directed test now requires ``in_ready`` high in every
cycle in which the banks hold fewer than 1,024 words, fills the buffer from
empty at a two-lane and a three-lane group rate, and checks every macro
access against a bank model. ``make credit-rate`` runs the whole block with
a sender that sends in every cycle in which it holds a credit, from an idle
port, and fails if it waits while fewer than 1,024 words are inside the
port. Both run on release 1.4's buffer as a faulty copy
(``tests/cases/tx_stripe_buffer_conflict_refuses.sv``)::

  ERROR 3213.090 ns case LANE_CFG 0002: the sender waits for a credit with 31 words inside the port
  case LANE_CFG 0002: waited 138 of the first 600 cycles and 138 of 600 in all, the first wait after 32 cycles with 31 words inside

=========================================  =======================  ==================
figure                                     release 1.4's buffer     release 1.5
=========================================  =======================  ==================
unit, refused cycles before full, 2 lanes  3,424 of 8,148           0 of 1,906
unit, refused cycles before full, 3 lanes  493 of 3,338             0 of 2,326
block, waits in 600 cycles, 0x0002         138                      0
block, waits in 600 cycles, 0x0006         139                      0
block, waits in 600 cycles, 0x0003         31                       0
block, waits in 600 cycles, 0x0007         40                       0
block, words inside at the first wait      30 to 66                 1,059 to 1,065
=========================================  =======================  ==================

The unit rates are the bench's, 0.46 and 0.56 words a cycle; the block's
two-lane rate is lower, about 0.37. The credit-rate test counts a word as
inside until the reference model's receiver has decoded it, a whole block at
a time, so its count reads up to 28 words high with two lanes and 42 with
three. The locked bench passes its 12 runs with 120.7 Gb/s, 20.5 ns and one
word of lane alignment, as before.

Mutants
-------

The RTL change gave the sign-off command a new draw at the top: 28 of 30
caught in the full draw (release 1.4: 26 of 30) and 15 of 20 in the control
draw (14 of 20). The slice's draw gives 29 of 30 and 20 of 20, as before.
Four survivors were new.
Each was rebuilt in RTL form in ``tests/cases``:

=======================================================  ===============================================
mutant                                                   outcome
=======================================================  ===============================================
``clk_delay.sv:17``, the bypass delay's second stage     caught by the new ``make shift-clock``: in test
takes the first stage inverted                           mode ``div2``, ``div4`` and ``phy{s}_clk`` must
                                                         follow ``clk_tx``; all 680 samples fail
``slice_skew_line.sv:48``, ``output_used_q`` stuck at    caught by the skew-line test's gating table
1 (``u_slice5``)                                         (``slice_skew_line_output_used.sv``)
``slice_skew_line.sv:64``, ``line_clear`` without the    the existing ``no_inactive`` copy, now also
inactive-beat term (``u_slice2``)                        held to the value check that catches it
``slice_skew_line.sv:104``, entry 1's active flag        equivalent: see below
without reset (``u_slice1``)
=======================================================  ===============================================

The line's reset comes from a ``div4`` register, so it lasts at least two
``div2`` edges. On the second, entry 1 loads entry 0's cleared flag while
the taps and the output register are already clear, so the output cannot
differ. A lockstep harness of the real and the mutated line, not kept in
the project, gave no mismatch in about 30,000 cycles on each of four seeds
with resets of 2 to 5 cycles, and 76 mismatches with one-cycle resets,
which the design cannot make. The argument covers the RTL form; the node
that the draw stuck may reach more logic. The draw still lists the three
caught mutants, because it runs the locked bench alone, which works in the
functional mode and sees no gate. The other survivors are those judged in
``runs/030_mutant_survivors.rst``.

Layouts
-------

The slice was built first. Its routed DEF equals the one built from commit
e9f9b21 in a worktree byte for byte, and ``make compare-release-views``
(now ``RELEASE=1.4`` by default) gives 103 of 103 figures within at SS and
at FF. The top was synthesized again (18,871 cells, 19,036 in release 1.4)
and laid out by the same flow. The placement at the resize stage read a
worst path of -62.4 ps (``u_port0.u_lane_map.marker_seen[1]`` to
``u_port0.u_ctrl.change[2]``), which repair closed. The spare insertion
again placed 53 clusters. The hold ECO swapped two cells on port 0's
transport credit path, in two rounds, and placed no chain::

  hold_eco: u_port0.u_ingress.sender_credits[3]$_DFF_P_/D hold 7.05 ps at FF: _32617_ AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_R, setup through it 22.0 ps at SS after
  hold_eco: u_port0.u_ingress.sender_credits[3]$_DFF_P_/D hold 10.12 ps at FF: _32597_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_R, setup through it 12.7 ps at SS after

Sign-off of both levels with ``--record``, the slice first::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================================  ======================  ======================
figure                                          release 1.4 (run 061)   release 1.5 (this run)
==============================================  ======================  ======================
top synthesis cells                             19,036                  18,871
top cell area with / without spares             4,915.7 / 4,835.3 um2   4,894.2 / 4,813.8 um2
spare clusters, top / worst reach               53 / 28.52 um           53 / 28.79 um
LANE_CFG receiver, lane-map select, credit      12.16, 10.72, 11.63,    12.49, 7.90, 12.75,
counters, reset sequencer                       12.47 um                12.77 um
top power at TT / own share                     56.16 / 24.30 mW        56.00 / 24.14 mW
top setup / hold                                +21.3 / +11.0 ps        +18.2 / +10.8 ps
top hold at SS                                  +29.9 ps                +28.5 ps
top setup in shift, SS                          +410.9 ps               +409.6 ps
flat timing, worst setup / hold                 +15.1 / +10.7 ps        +13.6 / +10.5 ps
insertion, full-rate / divided, func, SS        558.4 / 604.7 ps        554.5 / 600.0 ps
insertion, full-rate / divided, func, FF        310.6 / 335.3 ps        308.5 / 331.0 ps
skew in ``clk_tx``, func, SS / FF               85.4 / 71.0 ps          81.8 / 69.1 ps
skew in div2, div4, clk_ring, SS                22.0, 9.5, 43.9 ps      19.7, 8.2, 23.6 ps
crossing pairs, worst, SS                       97.5 ps                 90.6 ps
test clock spread in shift, SS / FF             106.7 / 77.8 ps         95.0 / 73.3 ps
PHY hold margin in shift, SS / FF               +123.6 / +47.6 ps       +123.8 / +47.7 ps
earliest beat / ``rst_div`` at the slices, FF   +19.5 / +61.5 ps        +23.3 / +62.4 ps
divider registers ahead of ``clk_tx``, SS       410.8 to 496.2 ps       408.3 to 490.2 ps
hold buffers, top + 8 slices                    9,070                   8,978
scan hop class, each slice / inside the top     53 / 204                53 / 178
IR drop, top at the SRAM model, VDD / VSS       0.90 / 0.69%            0.70 / 0.73%
IR drop at 4 mW per SRAM, both levels           1.14 / 0.96%            0.92 / 0.96%
latency, routed, SS / FF                        20.82 / 20.65 ns        20.83 / 20.65 ns
SLVT share, slice / top                         0.1% / 3.1%             0.1% / 4.1%
timing models against their levels              412 within              412 within
==============================================  ======================  ======================

The top's hold buffers by class, from ``make report-hold-buffers`` (the
slice's 894 are release 1.4's):

=============================================  ============  ============
top                                            release 1.4   release 1.5
=============================================  ============  ============
transport inputs                               1,474         1,319
ring inputs                                    77            175
shift, between the top and the slices          155           147
shift, inside the top                          204           178
other functional                               8             7
total                                          1,918         1,826
=============================================  ============  ============

The top's power by class (``make report-power``, mW at TT): ``clk_tx``
network 6.57 (6.82), registers 10.21 (10.20), SRAMs 5.62 (5.62), data 7.07
(7.00), leakage 1.05, the divided and ring networks 0.36 (0.35), the eight
slices 25.12. The stripe buffer's write register now loads in every cycle;
each buffer takes 4.73 mW, 2.81 of it in its SRAMs.

The other project steps passed on these layouts: ``make check-floorplan``
with its spare checks, ``check-floorplan-spares-fails``, ``scan-sim`` (13
chains) and ``scan-sim-fails``, ``directed`` and ``directed-fails`` (4 of
4), ``xcheck``, ``report-clocks`` (10 checks at each corner),
``flat-timing`` (48, 48, 44 and 44 checks), ``report-latency`` (12),
``report-clocks-flat`` (26, 26, 25 and 25), ``report-ir``, ``views`` and
``compare-views`` (412 within). ``make equiv-top-release``, which proves
the top's netlist against release 1.1's RTL in the functional mode, now
fails, as the mend makes it: the proof finds the designs different at the
write enable of a stripe-buffer SRAM
(``u_port1.u_buffer.g_bank[2].u_sram.u_macro.we_in``). It runs at commit e9f9b21 and stays outside the build and CI, as does
``make compare-release-cts-top``. ``flat-timing`` was first started before
the top's sign-off had written its parasitics and stopped on the missing
SS extraction; it passed when run after it.

Weaker or unchecked
-------------------

* The top's setup fell by 3.1 ps to +18.2 ps, on ``tp0_valid`` into
  ``u_port0.u_ingress.sender_credits[3]``, the path whose cells the hold
  ECO moved to RVT. Its hold at FF fell by 0.2 ps to +10.8 ps, on a scan
  input (``u_port1.u_ctrl.change[2]`` to ``change[1]``). Flat setup and
  hold fell by 1.5 and 0.2 ps, on the same transport paths.
* The ring-input hold class of the top rose from 77 to 175 buffers, and the
  top's SLVT share from 3.1% to 4.1%. The top's buffer classes move between
  layouts of the same constraints; the rise was not taken apart.
* The four-entry output queue was not shown to keep the striper supplied in
  every burst after a delayed read; the bench's throughput (120.7 Gb/s) and
  latency (20.5 ns) are unchanged. After the release run, ``make
  credit-rate`` gained a check that the striper closes no group but the
  last in each full-rate run: one closed group in each three-lane run of
  about 2,500 words (seeds 1 to 3), as with release 1.4's buffer, and two
  mid-run closes on a copy whose reads wait for every stored word
  (``tests/cases/tx_stripe_buffer_store_blocks_read.sv``).
