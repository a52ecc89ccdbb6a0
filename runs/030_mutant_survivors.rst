Surviving mutants of run 028
============================

The sign-off command's mutant draws of run 028 (the same draws as runs 026
and 027) passed their bars at both levels, but left mutants that no bench
run caught. Each was reproduced on a copy of the RTL under a build folder
(``rtl/`` unchanged), with single-instance mutants restricted to their
instance by a check of ``%m``, and the bench built against the copy. Every
survivor also survived there.

==========  ===========================================================  =================================
draw        mutant                                                       outcome
==========  ===========================================================  =================================
top, all    ``tx_clock_div.sv:100``: the phase count's clear loads 1    caught by the new release timing
            instead of 0                                                 check
top, all    ``tx_lane_map.sv:69``: port 0's ``credit_sample`` and       sequentially equivalent at the
            ``marker_seen`` never reset                                  ports
top, ctrl   ``slice_gearbox.sv:150``: ``head_active_q`` resets to 1     equivalent at the ports
            (``u_slice3``)
top, ctrl   ``slice_gearbox.sv:86``: ``advance_next`` stuck at 1 in     equivalent at the ports
            the word-leaving branch (``u_slice2``)
top, ctrl   ``slice_rs_encoder.sv:168``: ``out_valid_q`` and            caught by a new check in
            ``out_active_q`` load on every cycle (``u_slice5``)          ``reset_both``
slice, all  ``slice_gearbox.sv:88``: ``advance_next`` stuck at 1 in     equivalent at the ports
            the last branch
==========  ===========================================================  =================================

Release timing. The clear acts only while the synchronized reset has been
high for 28 cycles. With the mutant the phase count reads phase 2 instead
of 3 after the clear, the sequencer waits one more step, and the divider,
``rst_div``, the ports' enable and their first credits all come 2 ``clk_tx``
cycles (1.37 ns) later after every reset that runs the whole sequence.
Every relative rule of the specification still holds, and the
specification gave the release only as "about 60 ``clk_tx`` cycles after
the pin rises", which is also wrong (the bench measures 27.0 ns to port 0's
enable, about 39.5 cycles). The divider's own assertion catches the mutant
on the RTL in four runs, but the netlist that the draw mutates has no
assertions. The specification now gives the release exactly, in ``clk_tx``
edges from edge 0, the first edge that samples ``rst_tx_n`` high: the
divided clocks and every ``phy{s}_clk`` restart on edge 4, ``rst_div``
falls on edge 21 and both ports return their first credit on edge 38, after
any reset sampled low on 28 edges or more (``doc/spec.rst``, ``rst_tx_n``).
These figures come from the RTL and from a stand-alone simulation of the
synchronizer, divider, sequencer and ingress FIFO with pulses of 2 to 300
cycles. A monitor in the bench times every release of every run at the
ports (the first ``phy{s}_clk`` rise after a gap and the first
``tp{p}_credit``) and fails on any other edge; 121 releases over the twelve
runs passed. On the mutated copy without the design's assertions, as the
netlist has none, all twelve runs failed::

  ERROR 3581.20 ns: phy0_clk restarted on edge 6 after rst_tx_n rose, specified edge 4 (32 low edges)
  ERROR 3604.44 ns: port 0 enabled on edge 40 after rst_tx_n rose, specified edge 38

The monitor does not see ``rst_div``, which is internal. For a pulse too
short to clear the divider it expects the restart 3 or 5 cycles after the
design's own last ``div4`` rise, so there it checks the restart only
against the end of the sequence.

Credit and marker samples. Only ``tx_port_ctrl`` reads them, at
``group_step`` while the port is out of reset. At the enable edge the real
design loads 0 and the mutant loads the slices' ``in_credit`` and
``in_marker``, which are both 0 then: no beat has been offered since
``rst_div``, and the first marker of a frame comes after payload slot 13. A
shadow of the reset register compared with the mutant in every cycle with
the port out of reset never differed in any of the twelve runs.

Gearbox. Its control depends only on its own registers and on ``in_valid``,
which is low for the first two beats after a reset and high from then on,
so it runs one fixed sequence from every reset. The branch of line 88 is
reached only in the first and third ``div2`` cycles after reset, with a
fill of 0 and 32, both below the limit of 55; the branch of line 86 sees a
fill of at most 109, below 110. ``head_active_q`` is overwritten by the
first beat in ``div2`` cycle 4, before the first word leaves in cycle 6,
and ``phy_active`` is low until then. A stand-alone harness of the gearbox
gave the same PHY words and ``phy_active`` over about 800 ``div2`` cycles
with and without each mutant, and probes in the full bench never saw the
mutated conditions differ, except once in ``reset_both`` before its first
reset, from the random start that run uses. These arguments cover the
RTL's form of each mutant; the netlist node that the draw stuck can cover
more logic than the line names.

RS encoder. Where the gearbox pauses while the encoder holds a beat, the
mutant gives that beat the next beat's active flag. A slot changes from off
to on only at a marker, and every run turned slots on at the first or
second marker after a reset, where slice 5 never paused on such a change.
The new check ``late_lanes``, at the end of ``reset_both``, holds
``rst_ring_n`` low for 0 to 16 more marker intervals after ``rst_tx_n``
in 17 rounds, so that slots 0 and 1 of both ports (slices 0, 1, 4 and 5)
turn on at markers 2 to 18, at new places of the 55-slot gearbox pattern.
The receivers check every word as before. The check fails if a slice does
not come on, or comes on no later than in the round before. On the mutated
copy::

  ERROR port 1 slot 1: phy_active changes inside a state window at word 2259 (frame slot 3868)

``reset_both`` now takes 3.2 s in Verilator (96 us simulated), against
1.1 s before.

The reference model's slot receiver can align on a marker just ahead of
that marker's words, and then decodes from the next marker, about 400 ns
later. Words are still checked, but a reset inside that interval would drop
them unchecked. The new check waits up to two intervals for it; the model
was not changed.

Bench check runs
----------------

With the ``late_lanes`` check and a faster table set-up in the reference
model (the scrambler sequence's local array is no longer cleared on every
call), and then with the release monitor as well, the sign-off command's
function checks ran on both levels (``--only
bench,coverage,mutants,gatesim``):

=====================================  ============  ===================  ===================
figure                                 run 028       ``late_lanes``       and release monitor
=====================================  ============  ===================  ===================
bench, coverage, gatesim, both levels  pass          pass                 pass
top mutants, all                       28 of 30      28 of 30             29 of 30
top mutants, control                   17 of 20      18 of 20             18 of 20
slice mutants, all / control           29 / 20       29 / 20              29 / 20
bench RTL simulation time, top         10.6 s        9.4 s                7.2 s
lines and branches, both levels        100% / 100%   100% / 100%          100% / 100%
=====================================  ============  ===================  ===================

The survivors left are the four judged equivalent at the ports above
(``tx_lane_map.sv:69``, ``slice_gearbox.sv:150`` and ``slice_gearbox.sv:86``
in the top's draws, ``slice_gearbox.sv:88`` in the slice's). The bench in
the four-state simulator (``make sim-four-state``) passed all twelve runs
with both new checks, with the same figures (120.70 Gb/s, 20.50 ns, one
PHY word).

CI's script (``.ci/run``, empty ``HOME``), which now checks the installed
commands through ``make check-tools``, passed in a fresh checkout of commit
a9031a3 (4 passed, 0 failed).
