Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked as a concrete case, and the plan was changed as stated; no requirement
was eased. The second table holds the cases of a second reading of the plan,
taken together with the plan changes that they caused. A later change of the
architecture gets a row here too.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three lanes, buffer empty, one word and then nothing: a group needs
       24 bytes, the word gives 16, and the word is never sent. Every burst
       that is not a multiple of three words leaves its tail behind.
     - high
     - The striper closes a partial group after one cycle with filler bytes,
       and the next word starts a new group (spec, "Byte striper").
     - bench run ``latency``: lone words and bursts of 1, 2, 4 and 5 words in
       three-lane mode, every byte checked at the PHY.
   * - R2
     - Two lanes, skew at zero, a word whose first beat reaches the encoder as
       the parity beats start waits three beats; the old budget of 20.5 ns
       grows to 24.6 ns, and to 27.3 ns with a marker and a gearbox gap.
     - high
     - Fall-through FIFOs, buffer bypass while empty, scrambler in the FIFO's
       read stage, one-stage RS data path, skew-line bypass at zero, and no
       marker next to the type and parity beats. The budget has a row for the
       wait (spec, "Latency and throughput").
     - bench run ``latency``, ``FIGURE latency_ns`` held to 23 ns, on a
       sample of phases; ``make latency-sweep`` runs it with a lone word at
       every phase of the marker interval and of the gearbox pattern; a report
       from the routed database follows at the first full pass.
   * - R3
     - Three lanes in traffic, ``rst_tx_n`` falls, the divider stops, and the
       slices never see ``rst_div``; stale FIFO contents return extra credits
       and a stale PHY word goes out with ``phy_active`` high.
     - high
     - ``tx_reset_seq`` keeps the divider running while ``rst_div`` is high
       for four ``div4`` cycles, then stops it; on release it starts the
       divider first and enables the ports last (spec, "Resets").
     - bench runs ``reset_tx``, ``reset_ring`` and ``reset_both``: each
       reset alone mid-traffic at its minimum length, both together, at a
       random time, in each cycle of a transfer between clocks, and an access
       in the first cycle after each reset.
   * - R4
     - The divider register, clock cell, bypass mux and buffer put ``div2``
       about 156 ps behind ``clk_tx`` at every slice, and 226 ps of crossing
       skew against a limit of 120 ps; at FF about 2,500 hold buffers.
     - medium
     - The ``clk_tx`` trunk starts from a copy of the divided clocks' output
       stage, and the slot registers' leaf is padded toward the slice's own
       ``div2`` insertion (spec, "Clock distribution").
     - ``make report-clocks`` and ``make flat-timing`` at SS and FF on the
       routed databases (insertion 650 and 765 ps, crossing skew 120 ps):
       insertion 547 and 593 ps at SS, crossing skew at most 86 ps, and
       every flat crossing met in both modes (run 028).
   * - R5
     - The platform's model of ``fakeram_256x128`` ORs each write into the old
       word and drives X after a cycle without a read; words read back wrong
       once the 1,024-word buffer wraps.
     - medium
     - The project's own model of the macro (a write replaces the word) is
       named as the macro's model, and the buffer captures read data only in
       the cycle after a read.
     - bench run ``stripe_buffer``: the buffer wraps many times, and zeros are
       written over ones in every bank.
   * - R6
     - The latency figure timed only the lane that carries the word's first
       byte, so a second lane at 25.7 ns would pass.
     - low
     - ``latency_ns`` is the longest over every active lane.
     - bench run ``latency``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Three lanes: one word A followed by nothing is sent as A plus 8 filler
       bytes; A followed by a word whose first 8 bytes equal the filler gives
       the same lane beats. The receiver cannot tell filler or idle beats from
       data, because every 128-bit value is legal data and the PHY word has no
       spare bit.
     - high
     - Each FEC block ends its data with a type beat that gives the kind of
       each payload slot (idle, full group, closed group of 8 or 16 bytes),
       and the kind travels to the slice on a new port ``in_kind``. The FEC
       block becomes 28 payload slots, the type beat and three parity beats;
       the latency budget grows by one beat to 21.2 ns (spec, "Slice pipeline
       and frame").
     - bench: every run decodes the type beats and checks every byte,
       including closed groups (``latency``) and idle beats (every run).
   * - S2
     - Two lanes, reversal pending, port paused: the last old-map beat leaves
       the input FIFO and returns its credit but is still in the scrambler or
       encoder when a marker falls due. The marker goes out first, and the
       receiver applies the new map to the old beat.
     - high
     - The slice reports a marker when its read stage passes the marker slot,
       so every beat read before the report precedes the marker. The port
       waits for every credit, drives the new slot states at the next report
       (M1) and switches the map at the report after it (M2) (spec, "Lane
       changes").
     - protocol model (:doc:`protocol_model`) and bench runs
       ``lane_change`` and ``protocol``.
   * - S3
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in neither
       mode. With the divider bypassed, ``div2`` loses the divider's
       clock-to-output and can land 80 ps after ``clk_tx`` at the
       ``in_credit`` and ``in_marker`` crossings, whose hold was repaired for
       the opposite order.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free, so capture and shift paths
       are both timed and repaired for hold at 100 MHz (spec, "Modes").
     - sign-off in mode ``shift`` at SS and FF: run at the slice (passed,
       ``runs/020_slice_first_signoff.rst``); not run at the top yet.
   * - S4
     - The slice is hardened with ``div2`` and ``div4`` arriving together, but
       the top's separate trunks of about 330 um shift one against the other
       by 20 to 40 ps with 5% variation alone; the gearbox crossing and the
       mixed scan chain get no margin, and the top's timing model does not see
       paths inside the slice.
     - medium
     - The slice is hardened against a window of plus or minus 40 ps between
       ``div2`` and ``div4`` at its pins, in both modes, and the top's trunks
       are checked against it (spec, "Clock distribution").
     - slice sign-off with the window in its constraints (passed, run 020);
       the top's trunks within -4.7 to +3.0 ps at the slice pins at SS
       (``make report-clocks``), and the gearbox crossings ``div2_div4`` and
       ``div4_div2`` met flat in both modes at SS and FF (``make
       flat-timing``, run 028).
