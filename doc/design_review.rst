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

Clock gating review
-------------------

The clock gates of release 1.1 (spec, "Clock gating") were reviewed in the
same way, by a reviewer who was given the requirements and the changed plan
only. The reviewer worked the cases below through the text, recomputed the
budgets from runs 036 and 041 and the kit's Liberty files, and marked the
cases that pass. Figures at an SRAM pin rest on the macro's typical-only view
and are estimates. The directed tests of the gates are ``make skew-line`` and
``make stripe-buffer`` (both in ``make directed``), each seen to fail on
faulty copies of its unit (``make directed-fails``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan put the bank gate "in the place of" the buffer that feeds the
       bank's own clock buffer. That buffer also drives the leaf of the
       nearest port registers, so they would be gated with the bank and miss
       three edges in four in buffered traffic. If the bank's enable
       registers sat on that leaf, the gate would never open again.
     - high
     - The gate is driven from the net that feeds that buffer, beside it, and
       drives only the bank's own buffer (spec, "Clock gating"). The flow's
       SRAM clock script builds exactly that and prints each gate's place.
     - the top's flow log (``SRAM clock:`` lines) and sign-off of the top,
       run 050
   * - G2
     - Timing of the bank gate beside that buffer: the SRAM pin moves by -35
       to +28 ps at SS, so the latest ``clk_tx`` sink is at most 574 ps and
       the band at most 95 ps. A gate in front of the bank's buffer would
       give 586 ps, a band of 108 ps and 19 ps less hold at FF.
     - passes
     - None. The flow sizes the gate in repair.
     - ``make report-clocks`` and ``make report-clocks-flat``, run 051
   * - G3
     - The bank gate's enable path at 1.463 GHz: about 110 ps of setup slack
       at SS and 43 ps of hold at FF.
     - passes
     - None.
     - sign-off of the top, run 050
   * - G4
     - A bank read or write in the first cycle after its gate opens, a lane
       change that starts buffering in mid-traffic, the last word leaving as
       a new one arrives, a write and a read of one bank in one cycle, the
       read return.
     - passes
     - None. Gate and chip enable come from the same registers.
     - ``make stripe-buffer``; bench runs ``stripe_buffer`` and
       ``lane_change``
   * - G5
     - ``rst_tx_n`` alone with a write waiting, both resets, ``rst_ring_n``
       alone, power-up with a random gate latch, and the first access after
       each reset.
     - passes
     - None. Reset empties the buffer.
     - ``make stripe-buffer`` (six resets in mid-traffic); bench runs
       ``reset_tx``, ``reset_both`` and ``make reset-sweep``
   * - G6
     - Skew line in reset: power-up from random contents at a nonzero delay,
       and ``rst_tx_n`` alone at SKEW 20 with its first ``div2`` edge in a
       gearbox gap.
     - passes
     - None. Reset opens every gate whatever the advance.
     - ``make skew-line`` (13 power-ups, resets without an advance); ``make
       reset-sweep``
   * - G7
     - A SKEW write that lengthens the line shortly before the slot turns on,
       after a longer delay; on, off and on again; a write 100 ns after the
       slot turned off.
     - passes
     - None. The line is clear after 32 inactive advances, and 100 ns gives
       at least 55.
     - ``make skew-line`` (28 to 3 to 28, 30 to 1 to 30, 28 to 0 to 28)
   * - G8
     - The worst ``div4`` to ``div2`` crossing ends on a line register at
       96.1 ps of 120 ps at SS; a second gate level would give 136 ps.
     - passes
     - None. Each new gate takes ``div2`` directly, in the old gate's place.
     - ``make report-clocks-flat``, run 051
   * - G9
     - Scan shift with ``test_mode`` = 1.
     - passes
     - None. Every gate is open and the chains are unchanged.
     - ``make skew-line`` and ``make stripe-buffer`` in test mode;
       ``make scan-sim``
   * - G10
     - The line's gates open at every advance whose beat is inactive, so an
       off slot clocks all 30 line registers, about 1 mW in each off slice.
       Under the SKEW rules the term changes no output.
     - low
     - Kept. The flush also clears the line of scan data and of the tail of
       the last active beats whatever the SKEW writes, and the cost falls on
       off slots only. The power section gives the figure.
     - ``make skew-line`` (gate edges against the gating table)
   * - G11
     - The gate enables cannot be seen at the ports, so a mutant that holds
       an enable high would survive every bench run.
     - low
     - The directed tests count each gate's edges against the enable rule.
     - ``make skew-line`` and ``make stripe-buffer``

Area-recovery review
--------------------

The area-recovery plan of release 1.2, which times the top's PHY ports
against ``phy{s}_clk`` in both modes, was reviewed by one reviewer who had no
part in it and was given the requirements, the plan and the changed
top-level limits. The reviewer worked the change through by reading, with the
constraints of release 1.1 and runs 041, 050 and 051 for figures.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - None of the top's 2,070 hold buffers of release 1.1 serves the PHY
       outputs (its largest class is 63, on the ring), so removing the
       slices' PHY padding frees no buffer at the top, and a target of
       fewer buffers at the top would rest on repair noise.
     - medium
     - The target is by class and for the whole block: the PHY padding class
       at zero in every slice and at the top, and the hold and padding
       buffers of the top plus eight slices fewer than in release 1.1.
     - ``make report-hold-buffers`` at both levels, before and after, run 053
   * - A2
     - A delay in the bypass leg moves the shift hold onto the slices'
       inputs: with the divider stage copied there, every ``div2`` register
       lands after every ``clk_tx`` register at FF, and ``scan_in[s]``
       arrives earlier than the slice's own budget allows.
     - low
     - The delay, if used, is judged by the attributed buffer count, the
       slices' shift inputs included.
     - ``make report-hold-buffers`` and sign-off of both levels in shift at
       FF, run 053
   * - A3
     - An exact copy of the divider stage in the bypass leg puts the test
       clock's registers 476.1 to 601.5 ps apart at SS, 125.4 ps against
       120 ps, and no report checked the shift mode.
     - low
     - The delay is sized to the window that keeps the band within 120 ps at
       SS and FF, and the flat clock report checks the shift mode and each
       ``phy{s}_clk`` against its words.
     - ``make report-clocks-flat`` in shift at SS and FF, run 053
   * - A4
     - The PHY's shift check captures on ``phy{s}_clk``, whose clock entry in
       the limits was functional only, so its shift uncertainty held only
       by the order of the shift constraints.
     - low
     - The top's limits give ``phy*_clk`` a shift-mode entry (10 ns, 8 and
       300 ps).
     - the sign-off command's clock checks in shift, run 053

The flat clock report then measured the test clock's spread in shift at
183.1 ps at SS on release 1.1's layout and 179.8 ps on the first layout of
release 1.2, against the specification's 120 ps. Release 1.2 therefore puts
the delay into the bypass leg (``clk_delay``; clock tree document, section
"Bypass delay"). A second reviewer, with the requirements and the changed
plan, RTL and shift constraints, recomputed the window, timed the cells at
SS and FF with the kit's Liberty files, and worked the shift paths between
the top and the slices, the functional mode and the flow scripts that handle
the cells. The faults were in the plan's text and were fixed there.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan said that the shift paths between the top and the slices
       move by the delay less the divider stage. They move by the delay
       itself (88 to 94 ps at SS, 44 to 46 ps at FF): a slice's latest
       ``div2`` register at FF goes from 276.6 to about 321 ps.
     - low
     - The text gives the move as the delay, and the stage less the delay
       as what is left to the functional relation.
     - sign-off of the top in shift at FF and ``make flat-timing``, run 053
   * - D2
     - "About 40 ps after the top's mean at FF" was the slow corner's
       figure; at FF the latest slice register lands about 28 ps after it.
     - low
     - Both corners are given.
     - ``make report-clocks-flat`` in shift, run 053
   * - D3
     - The plan named top registers on the divided trunks, but ``clk_div2``
       and ``clk_div4`` reach the slices only.
     - low
     - Removed from the text.
     - none needed
   * - D4
     - "The delay lies on no functional clock path" is wrong: the cells hang
       on the ``clk_tx`` root net and switch at 1.463 GHz in every mode,
       about 8 uW at TT.
     - low
     - The text says that no register is clocked through the delay in the
       functional mode, and gives the power.
     - ``make report-power``, run 053
   * - D5
     - ``rst_div`` was given the beats' window of 0 to 115 ps; ``div4`` lands
       within a few picoseconds of ``div_released`` instead.
     - low
     - ``rst_div`` has a row of its own.
     - ``make report-clocks`` (``rst_div`` line), run 053
   * - D6
     - Worked and passed: the windows (63 to 113 ps at SS, 0 to 84 ps at
       FF), the cells' rising edge inside both, the slice-to-top paths, the
       PHY margins and pin window, functional insertion, the divider's reset
       phase, the crossing pairs, and the flow's bypass pins, output stage
       count and the trunk and tree scripts.
     - passes
     - None.
     - ``make report-clocks-flat``, ``make equiv-top-release`` (test_mode
       and scan_en low against release 1.1's RTL), sign-off, run 053

Scan-order review
-----------------

The scan-order plan of release 1.3, which stitches the chains again by clock
leaf once the tree is final, was reviewed by one reviewer who had no part in
it and was given the requirements and the plan. The reviewer worked the
change through by reading, with run 053, the constraints and clocking
documents, the scan stitch scripts, the flow configurations and the kit's
Liberty for figures.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Release 1.2 removed 555 buffers for 44.8 um2, about 0.0025 points of
       the slice each, so the hop target alone (1,399 down to 200) leaves the
       slice at about 68.65%, and a smaller capture class takes it below the
       68% floor of the plan's 70% window.
     - medium
     - Below 68% the slice is made shorter by whole rows, with width, pitch,
       edges and pin plan kept, and the top's die height follows where its
       floorplan allows; the locked die-area goals stay ceilings; nothing is
       padded.
     - ``make check-floorplan`` on the routed slice and sign-off of both
       levels, run 057
   * - S2
     - A DLLx1 lockup latch on ``div4`` at the ``div2``/``div4`` junction
       launches on the ``div4`` falling edge at 1,367 ps, which ``div2``
       also samples, so in the functional mode it saves nothing; the reverse
       order leaves ``scan_out`` launched on ``div4`` against its ``div2``
       budget; and a synchronizer's flop at a segment end would hand over to
       another clock's flop.
     - low
     - No latch at that junction; the order of the two segments is chosen
       from the hold of the junction and of ``scan_out`` in both modes; a
       synchronizer's flop ends no segment and no chain.
     - sign-off of the slice in both modes at FF, ``make
       report-hold-buffers`` and the crossing check, run 057
   * - S3
     - The stitch scripts trace a clock pin to its input port, so a rule of
       a latch "wherever a chain changes clock root" would take chain 10's
       latches out and put none after the divider's two registers, which
       take ``clk_tx`` at the pin about 186 to 286 ps ahead of the rest at
       FF.
     - low
     - A latch stands wherever the insertion delays on either side of a hop
       differ by more than hold allows: chain 10 keeps its latches, and one
       follows the divider's registers in chain 8.
     - sign-off of the top in both modes at FF and ``make
       report-hold-buffers``, run 057

Spare-cell review
-----------------

The spare-cell plan of release 1.4, which adds clusters of spare cells to
both levels for later metal-only fixes, was reviewed by one reviewer who
had no part in it and was given the requirements and the plan. The reviewer
worked the change through by reading, with runs 046 and 057, the floorplan,
clocking and constraints documents, the flow's scripts and configurations,
the project's check scripts and the kit's LEF and Liberty for figures. Two
questions were left to a trial: whether the sign-off command's structure
check counts the spares' tied outputs, and whether its equivalence check
accepts a spare register without an RTL partner. A slice with one cluster
passed the command's structure, equivalence, RTL and timing checks with no
entry for the spares (run 061).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A tied spare flop, on no chain and with no clock, fails the
       floorplan check's chain cover, the scan trace's chain and
       ``scan_en`` checks, the flat clock report's register clocks and flat
       timing's unclocked registers.
     - high
     - The flop stays tied and unclocked. Those checks leave ``spare_*``
       flops out by name, with the reason written, and check instead that
       each of their pins stands on its own cluster's TIELO.
     - ``make check-floorplan``, ``make scan-sim``, ``make
       report-clocks-flat``, ``make flat-timing`` and the one-cluster trial
       of the sign-off command, run 061
   * - E2
     - The top's port buffers in the strip under the slices stand in the
       slices' halo and pin band, where no cluster may stand, and about 224
       of them are out of a 30 um reach. The slot bands alone need eight
       clusters or more.
     - high
     - The rule covers registers and logic cells and leaves out tap, fill
       and clock-tree cells and those port buffers. The count follows from
       the rule.
     - ``spare_reach`` of ``make check-floorplan`` on the routed top and
       ``make check-floorplan-spares-fails``, run 061
   * - E3
     - Spares inserted after global placement move every later stage, and
       the one trial of release 1.3 that moved the slice's placement missed
       the test clock's spread in shift (120.3 ps).
     - high
     - Spares go in at the end of the clock-tree stage, after hold repair,
       with every design cell locked.
     - ``make compare-release-cts`` (the slice's stage equals release
       1.3's), ``make compare-release-cts-top`` (the top's stage, built on
       release 1.3's slice views, equals release 1.3's) and the flat clock
       report in both modes, run 061
   * - E4
     - NAND2xp33 at SS takes 133 ps into 5.76 fF, and a fix at the edge of
       the top's reach would add 130 ps or more per stage on ``clk_tx``
       paths with 27.8 ps of slack. The xp cells are on the don't-use list.
     - medium
     - x1 drives, x2 for the buffer, and a cluster within 15 um of the
       registers of the LANE_CFG receiver, the lane-map select, the credit
       counters and the reset sequencer.
     - the spare map's nearest-cluster figures and ``spare_units`` of
       ``make check-floorplan``, run 061; the delay of each fix is timed in
       the metal-only ECO that uses it
   * - E5
     - ``spare_<cluster>_<kind>`` names two cells of one kind alike, so the
       second is not created and the name-keyed checks miscount.
     - low
     - ``spare_<cluster>_<kind>_<index>``.
     - ``spare_table`` of ``make check-floorplan``, run 061
