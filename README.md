# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.5](doc/images/usb4_tx_routed.png)

*The routed top of release 1.5 (run 064), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

The block is not signed off: the `clk_tx` skew at the divider's two
registers stays listed as a miss.

**Release 1.5 is commit 5150847.** It mends the stripe buffer, which
refused an ingress word at every bank conflict, so that a sender at full
rate waited for credits long before the buffer was full. A word stored into the bank of the next read
now takes the bank, and the read follows a cycle later, so the buffer takes
a word in every cycle until it holds 1,024 ([doc/spec.rst](doc/spec.rst),
"Stripe buffer"). The pins, outline, limits, bench, slice and spare rule
are those of release 1.4: the slice's layout is release 1.4's byte for
byte, and the top was laid out again. The work is in
`runs/064_stripe_buffer_ingress_release_1_5.rst`. Its run, run 065, is
`make signoff` from a clean clone of 5150847 with an empty `build/`:
SIGNOFF PASS with the release bars at both levels, 12 of 12 steps, layouts
equal to run 064's (`runs/065_release_1_5.rst`). CI (`.ci/run` with an
empty HOME) passed 4 of 4 steps on 5150847 (run 066). Release 1.4 is commit
e9f9b21 (run 062), release 1.3 commit 768e01b (run 058), release 1.2
commit dfe7a47 (run 054), release 1.1 commit e68ed8d (runs 051 and 056) and
release 1.0 commit 1a96671 (runs 047 and 060), each buildable from its own
commit with `make signoff` ([doc/release.rst](doc/release.rst)). The
repository carries no tags. Figures below come from run 064, whose sign-off
figures `runs/signoff.csv` records and run 065 compared, unless the table
names another; `runs/runs.csv` lists every run. The commits after 5150847
change documents, run records and one check of the credit-rate test (the
striper closes no group mid-run), with which CI passed at commit 9c89abc
(run 067).

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 27 checks (the lock, not applicable in a clone, passed in run 064) | run 065 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, gatesim 24 of 24 | run 065 |
| ingress rate with the buffer not full, two and three lanes | a word in every cycle | no cycle refused (unit), no credit wait before 1,059 words inside (block); release 1.4: 138 and 31 waits in 600 cycles | `make directed`, run 064 |
| spare clusters, slice / top | the cluster table, at x1 (x2 buffer) | 11 / 53 clusters of 14 cells, ties and open outputs checked | `make check-floorplan`, run 064 |
| reach of every register and logic cell, slice / top | <= 20 / 30 um | worst 18.26 / 28.79 um | same |
| LANE_CFG receiver, lane-map select, credit counters, reset sequencer | <= 15 um | 12.49, 7.90, 12.75, 12.77 um | same |
| off-slot skew-line change (review G10), cells within the gates' reach | the trial's set | the trial adds no cell (one pin moved); cluster c05 within 18.2 um of all nine gates | `make trial-g10`, run 061 (slice unchanged since) |
| slice's layout | equal to release 1.4's | equal byte for byte; its views 103 of 103 within at SS and FF | `make compare-release-views`, run 064 |
| scan hop class, each slice / inside the top | <= 200 / <= 320 | 53 / 178 (release 1.4: 53 / 204) | `make report-hold-buffers`, run 064 |
| hold and padding buffers, top + 8 slices | < 10,000 | 8,978 (release 1.4: 9,070) | same |
| PHY padding buffers, every slice and the top | 0 | 0 | same |
| slice utilization | 68% to 72% (plan 70%) | 69.3% with spares | `make check-floorplan`, run 064 |
| slice power at TT, `workload` run | <= 4.5 mW | 3.140 mW | run 064 |
| top power at TT, slices and SRAMs included | <= 80 mW | 56.00 mW (release 1.4: 56.16) | run 064 |
| top's own share (`power_mw - macro_power_mw`) | recorded | 24.14 mW (release 1.4: 24.30) | run 064 |
| slice setup / hold, worst of both modes | >= 0 | +149.4 ps / +5.3 ps | run 064 |
| top setup / hold, worst of both modes | >= 0 | +18.2 ps (func SS) / +10.8 ps (FF) (release 1.4: +21.3 / +11.0) | run 064 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 064 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 064 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +13.6 ps setup (func SS), +10.5 ps hold (FF) (release 1.4: +15.1 / +10.7) | `make flat-timing`, run 064 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 554.5 / 308.5 ps | `make report-clocks-flat`, run 064 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 600.0 / 331.0 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 81.8 / 69.1 ps, the divider's two registers and its lockup latch aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 19.7, 8.2, 23.6 ps | same |
| skew at crossing register pairs, SS | <= 120 ps | at most 90.6 ps | same |
| skew of the test clock in scan shift, SS / FF | <= 120 ps | 95.0 / 73.3 ps | same |
| PHY words against `phy{s}_clk` in shift, hold, SS / FF | >= 0 | +123.8 / +47.7 ps | same |
| top's beats and `rst_div` against the slices' minima in shift, FF | >= -85 / -125 ps | +23.3 / +62.4 ps | same |
| top IR drop, SRAMs at their model's figure | <= 2% | 0.70% VDD, 0.73% VSS | run 064 |
| slice IR drop | <= 1% | 0.19% | run 064 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 0.92% VDD / 0.96% VSS (top 0.73% / 0.77%, slice 0.19% / 0.19%) | run 064 |
| latency, routed (`make report-latency`) | <= 23 ns | 20.83 ns SS, 20.65 ns FF | run 064 |
| SLVT share | <= 35% | slice 0.1%, top 4.1% | `scripts/check_vt.tcl`, run 064 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures within | `make compare-views`, run 064 |
| latency, lane alignment, throughput in the bench | <= 23 ns, <= 1 word, >= 120 Gb/s | 20.5 ns, 1 word, 120.7 Gb/s | run 064 |
| scan shift through every chain | all pass | 2 slice and 11 top chains, 141 spare flops tied | `make scan-sim`, run 064 |
| coverage and mutants, both levels | 90%; 85% / 70% of the draws | passed; top 28 of 30 / 15 of 20, slice 29 of 30 / 20 of 20 | run 064 |

The power by unit and by class is in the specification's power section
([doc/spec.rst](doc/spec.rst)).

## Status

Closed in release 1.5: the stripe buffer takes an ingress word in every
cycle until it holds 1,024 words, at two and three lanes, with the unit's
directed test and the block-level credit-rate test seen failing on release
1.4's buffer, and the new mutant survivors of the top's draw answered by a
test or an argument (`runs/064_stripe_buffer_ingress_release_1_5.rst`).
Closed in release 1.4: the spare clusters at both levels with their table,
ties, open outputs and reach, the 15 um reach of the four named units at
the top, the trial of the skew line's off-slot clocking, the spare maps
among the hand-off views, and the review rows E1 to E5
([doc/design_review.rst](doc/design_review.rst)). Closed in release 1.3:
the scan hop classes and the block's hold buffers under 10,000. Closed in
release 1.2: the PHY padding and the shift mode of the flat clock report.

Open in release 1.5:

- The top needs 53 clusters against the plan's 24 to 32. The rule also
  reaches the logic in the channels between the slices, along the west and
  east edges and in the SRAM channels, each more than 30 um from the slot
  bands.
- Two comparisons with earlier releases no longer hold for the top, whose
  RTL now differs from theirs in the stripe buffer. They stay in the tree,
  outside the build and CI, and run at commit e9f9b21 (release 1.4): `make
  compare-release-cts-top` (the top's clock-tree stage against release
  1.3's) and `make equiv-top-release` (the top's netlist against release
  1.1's RTL in the functional mode, which on release 1.5 fails, as it
  must). The slice's comparisons, `make compare-release-cts` and `make
  compare-release-views`, still hold.

The row that stays in `tb/pending`, the one pending list:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers take `clk_tx` at the pin and stand about 408 to 490 ps ahead
  of the rest of `clk_tx` at SS, in both modes, and the scan lockup latch
  that follows them in chain 8 shares their clock net. Three trees were
  tried (`runs/038_divider_skew_trials.rst`, [doc/clocking.rst](doc/clocking.rst)).

Weaknesses found and not mended:

- The top's setup, its hold at FF and flat timing ended below release
  1.4's: setup +18.2 against +21.3 ps (`tp0_valid` into port 0's sender
  credit count, whose cells the hold ECO moved to RVT), hold +10.8 against
  +11.0 ps (a scan input in port 1's lane-change controller), flat setup
  +13.6 against +15.1 ps and flat hold +10.5 against +10.7 ps, both on
  transport inputs (`runs/064_stripe_buffer_ingress_release_1_5.rst`).
- The top's ring-input hold class rose from 77 to 175 buffers and its SLVT
  share from 3.1% to 4.1% with the new layout; the rise was not taken
  apart.
- A read that waits a cycle for a write of its bank is absorbed by the
  four-entry output queue. `make credit-rate` requires that the striper
  close no group but the last in each full-rate run (about 2,500 words at
  three lanes, seeds 1 to 3), and the bench's throughput and latency are
  unchanged, but no proof bounds the queue's slack in every burst.
- The off-slot change of the skew line (review G10) needs no spare in its
  smallest form, but it then needs a reset after test mode: the directed
  bench on the trial's copy found 22 beats that test mode left in unused
  groups. A form that clears them would need 86 spare cells, more than the
  three clusters within reach of the gates hold.
- The delay of a fix through the spares' reach was not timed; it is timed
  in the metal-only ECO that uses them.
- Each slice keeps 100 hold buffers on its PHY outputs for the functional
  bound (release 1.2: 79), which the plan keeps.
- In release 1.3 the slice's functional classes rose by 129 buffers as the
  scan hops left (skew line entry to entry: 7 to 65). The report classes a
  buffer by its worst path, so a buffer that served a hop and a functional
  path counted as a scan buffer before; this reading was not checked
  buffer by buffer.
- The nine hold buffers out of chain 8's lockup latch kept 174.7 ps of hold
  at SS in release 1.3's final timing, which does not need them; releases
  1.4 and 1.5 were not read again there.
- The top's buffers on `scan_in` (152 in release 1.5, 178 in release 1.2)
  were not investigated; the top's buffer classes move by up to 250 between
  layouts of the same constraints (transport inputs 1,474 to 1,319 and ring
  inputs 77 to 175 from release 1.4 to 1.5).
- The test-mode capture class stays at 506 buffers in each slice.
- An off slot still clocks the whole skew line at every frame advance, about
  1 mW in each off slice (design review G10), in the released RTL.
- Eight mutants survive the sign-off command's draws. Four are judged
  equivalent at the ports (`runs/030_mutant_survivors.rst`) and one more in
  `runs/064_stripe_buffer_ingress_release_1_5.rst`, each by an argument on
  the RTL form of the mutant. The other three are caught by the directed
  tests, which the draw does not run.
- The reference model does not check the held bits of a payload beat that
  a reset cuts mid-beat, the bytes that a more-skewed lane never sent, or a
  cut group whose bytes fit two readings ([doc/verification.rst](doc/verification.rst)).
- The port's LANE_CFG receiver (`tx_cfg_receive`) has the same form as the
  slice's old SKEW receiver; no run showed a fault there, 120 random starts
  of `make reset-sweep` included.
- Power and IR drop rest on the SRAM's typical-only model and are estimates.

Both levels are far below their estimated sizes (all levels 108,083 cells
against about 270,000 at SKEW_DEPTH 31, spares aside), and neither was
padded. The spares add 154 cells to each slice and 742 to the top.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow of both levels at full size from a clean
`build/` to GDS with its equivalence proofs, early sign-off of each level's
placed database, the floorplan check, the scan shift runs, the directed
tests and the SLVT check. The flow's expensive stages take content copies of their inputs
(`build/inputs`), so a fresh checkout beside an old build redoes only what
its changes reach. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make directed`, `directed-fails` | the directed tests of the skew line, the stripe buffer, the transport credit rate and the clocks in test mode, each seen failing on faulty copies |
| `make reset-checks-fails`, `model-selftest` | the model's reset checks seen failing on faults, and the model's own test |
| `make latency-sweep`, `latency-sweep-fails` | the latency run at every arrival phase, and the check seen failing |
| `make reset-sweep` | `reset_both`, `reset_tx` and `reset_ring` from 40 random power-up contents each (outside CI, about 5 minutes) |
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make gds-top`, `eco-top`, `report-clocks` | the top to GDS, its hold ECO (threshold swaps, then buffer chains routed incrementally), and its clock report at both corners |
| `make report-power`, `report-power-fails` | power of both levels by unit and by class from the sign-off command's TT run, and the table seen failing |
| `make report-hold-buffers`, `report-hold-buffers-fails` | every hold and padding buffer of both levels by mode, corner, clocks and unit or port, and the report seen failing |
| `make compare-release-views` | the routed slice against release 1.4's slice views (`RELEASE=1.3`, `1.2`, `1.1` or `1.0` for older ones), built once from the release's commit |
| `make compare-release-cts`, `compare-release-cts-top`, `compare-release-cts-fails` | the design cells of the slice's clock-tree stage against release 1.3's; the top's, built on release 1.3's slice views (runs at commit e9f9b21, whose top RTL is release 1.3's); and the comparison seen failing |
| `make check-floorplan-spares-fails`, `picture-spares` | the spare checks seen failing on a cluster moved out of reach and on a cut tie; the clock-tree stage of each level drawn with its clusters and their reach |
| `make trial-g10`, `trial-g10-fails` | the off-slot skew-line change of review G10 synthesized from a patched copy of the RTL, the cells of the gate enables compared, and the comparison seen failing |
| `make signoff` | every level rebuilt from a clean build, the sign-off command with its release bars on both levels, and the project's checks and reports |
| `make picture`, `picture-fails` | the layout pictures of the top and the slice from their GDS and DEF, and the picture seen failing |
| `make flat-timing`, `flat-timing-fails` | flat timing across the hierarchy, and the report seen failing |
| `make report-latency` | latency and alignment from the bench and the routed clocks |
| `make report-ir`, `report-ir-fails` | IR drop of both levels at 4 mW per SRAM, and the report seen failing |
| `make scan-sim`, `scan-sim-fails` | scan shift through every chain of the final netlists |
| `make views`, `views-fails` | hand-off views of both levels with their list, and the list seen failing on an empty view |
| `make compare-views`, `compare-views-fails` | each timing model against its routed level at SS and FF, and the comparison seen failing |
| `make check-clock-file`, `check-clock-file-fails` | the clock file under a parent's prefix, and the check seen failing |
| `make report-clocks-flat`, `report-clocks-flat-fails` | insertion and skew of the flat routed block in both modes at SS and FF, the PHY words against their clock in shift, and the report seen failing |
| `make equiv-top-release` | the top's last netlist against release 1.1's RTL with `test_mode` and `scan_en` low (runs at commit e9f9b21; fails on release 1.5, whose stripe buffer differs) |
| `make report-output-hold` | the hold path of one output as the sign-off timer reads it |
| `make trial-divider-band`, `trial-slice-tree` | the trial trees of the divider registers (run 038) |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
