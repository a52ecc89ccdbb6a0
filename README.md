# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.4](doc/images/usb4_tx_routed.png)

*The routed top of release 1.4 (run 061), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

The block is not signed off: the `clk_tx` skew at the divider's two
registers stays listed as a miss.

**Release 1.4 is commit e9f9b21.** It adds spare cells to both
levels at the same pins, outline, RTL, limits and bench, so that a later
functional fix can be made in the metal and via layers alone: 11 clusters
of 14 cells in each slice and 53 at the top, every register and logic cell
within 20 um (slice) or 30 um (top) of one
([doc/floorplan.rst](doc/floorplan.rst), "Spare cells"). They go in at the
end of the clock-tree stage, after hold repair, with every design cell
locked, and the slice's stage equals release 1.3's cell for cell. The work
is in `runs/061_spare_cells_release_1_4.rst`. Its run, run 062, is
`make signoff` from a clean clone of e9f9b21 with an empty `build/`:
SIGNOFF PASS with the release bars at both levels, 12 of 12 steps, layouts
equal to run 061's (`runs/062_release_1_4.rst`). CI (`.ci/run` with an
empty HOME) passed 4 of 4 steps on e9f9b21 (run 063). Release 1.3 is commit
768e01b (run 058), release 1.2 commit dfe7a47 (run 054), release 1.1 commit
e68ed8d (runs 051 and 056) and release 1.0 commit 1a96671 (runs 047 and
060), each buildable from its own commit with `make signoff`
([doc/release.rst](doc/release.rst)). The repository carries no tags.
Figures below come from run 061, whose sign-off figures `runs/signoff.csv`
records and run 062 compared, unless the table names another;
`runs/runs.csv` lists every run. The commits after e9f9b21 change documents
and run records only.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | run 061 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks, gatesim 24 of 24 | run 061 |
| spare clusters, slice / top | the cluster table, at x1 (x2 buffer) | 11 / 53 clusters of 14 cells, ties and open outputs checked | `make check-floorplan`, run 061 |
| reach of every register and logic cell, slice / top | <= 20 / 30 um | worst 18.26 / 28.52 um | same |
| LANE_CFG receiver, lane-map select, credit counters, reset sequencer | <= 15 um | 12.16, 10.72, 11.63, 12.47 um | same |
| off-slot skew-line change (review G10), cells within the gates' reach | the trial's set | the trial adds no cell (one pin moved); cluster c05 within 18.2 um of all nine gates | `make trial-g10`, run 061 |
| slice's clock-tree stage up to the spares | equal to release 1.3's | equal, 13,233 cells | `make compare-release-cts`, run 061 |
| top's clock-tree stage up to the spares | equal to release 1.3's | not equal: the top is placed against the slice's views, which the spares moved by up to 13.8 ps; on release 1.3's slice views it is equal | `make compare-release-cts-top`, run 061 |
| scan hop class, each slice / inside the top | <= 200 / <= 320 | 53 / 204 (release 1.3: 53 / 235) | `make report-hold-buffers`, run 061 |
| hold and padding buffers, top + 8 slices | < 10,000 | 9,070 (release 1.3: 9,127) | same |
| PHY padding buffers, every slice and the top | 0 | 0 | same |
| slice utilization | 68% to 72% (plan 70%) | 69.3% with spares (release 1.3: 68.8%) | `make check-floorplan`, run 061 |
| slice power at TT, `workload` run | <= 4.5 mW, <= 1% above release 1.3 | 3.140 mW (release 1.3: 3.143) | run 061 |
| top power at TT, slices and SRAMs included | <= 80 mW, <= 1% above release 1.3 | 56.16 mW (release 1.3: 56.37) | run 061 |
| top's own share (`power_mw - macro_power_mw`) | recorded | 24.30 mW (release 1.3: 24.49) | run 061 |
| slice setup / hold, worst of both modes | >= 0 | +149.4 ps / +5.3 ps (release 1.3: +147.8 / +5.3) | run 061 |
| top setup / hold, worst of both modes | >= 0 | +21.3 ps (func SS) / +11.0 ps (FF) (release 1.3: +27.8 / +11.9) | run 061 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 061 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 061 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +15.1 ps setup (func SS), +10.7 ps hold (FF) (release 1.3: +23.3 / +11.5) | `make flat-timing`, run 061 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 558.4 / 310.6 ps | `make report-clocks-flat`, run 061 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 604.7 / 335.3 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 85.4 / 71.0 ps, the divider's two registers and its lockup latch aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 22.0, 9.5, 43.9 ps | same |
| skew at crossing register pairs, SS | <= 120 ps | at most 97.5 ps | same |
| skew of the test clock in scan shift, SS / FF | <= 120 ps | 106.7 / 77.8 ps | same |
| PHY words against `phy{s}_clk` in shift, hold, SS / FF | >= 0 | +123.6 / +47.6 ps | same |
| top's beats and `rst_div` against the slices' minima in shift, FF | >= -85 / -125 ps | +19.5 / +61.5 ps | same |
| top IR drop, SRAMs at their model's figure | <= 2% | 0.90% VDD, 0.69% VSS | run 061 |
| slice IR drop | <= 1% | 0.19% | run 061 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 1.14% VDD / 0.96% VSS (top 0.95% / 0.77%, slice 0.19% / 0.19%) | run 061 |
| latency, routed (`make report-latency`) | <= 23 ns | 20.82 ns SS, 20.65 ns FF | run 061 |
| SLVT share | <= 35% | slice 0.1%, top 3.1% | `scripts/check_vt.tcl`, run 061 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures within | `make compare-views`, run 061 |
| latency, lane alignment, throughput in the bench | <= 23 ns, <= 1 word, >= 120 Gb/s | 20.5 ns, 1 word, 120.7 Gb/s | run 061 |
| scan shift through every chain | all pass | 2 slice and 11 top chains, 141 spare flops tied | `make scan-sim`, run 061 |
| coverage and mutants, both levels | 90%; 26 of 30 / 14 of 20 | passed | run 061 |

The power by unit and by class is in the specification's power section
([doc/spec.rst](doc/spec.rst)).

## Status

Closed in release 1.4: the spare clusters at both levels with their table,
ties, open outputs and reach, the 15 um reach of the four named units at
the top, the trial of the skew line's off-slot clocking and the spares
within reach of its gates, the slice's clock-tree stage equal to release
1.3's, slice and top power no higher than release 1.3's, the spare maps
among the hand-off views, and the review rows E1 to E5
([doc/design_review.rst](doc/design_review.rst)). The sign-off command's
structure, equivalence and RTL checks took the tied spares without an
entry, on a one-cluster trial and on the full layouts. Closed in release
1.3: the scan hop classes and the block's hold buffers under 10,000. Closed
in release 1.2: the PHY padding and the shift mode of the flat clock report.

Open in release 1.4:

- The top's clock-tree stage up to its spares is not release 1.3's. The top
  is placed and repaired against the slice's timing views, and the spares
  changed the slice's routing, which moved `scan_ring_out` by up to 13.8 ps
  and `phy_word[0]` by up to 6.1 ps (`make compare-release-views`: 96 of 103
  figures within at SS, 99 of 103 at FF). Built on release 1.3's slice
  views, the top's stage equals release 1.3's cell for cell, spares aside
  (`make compare-release-cts-top`). The release's top was closed again on
  its own slice's views and passes every target.
- The top needs 53 clusters against the plan's 24 to 32. The rule also
  reaches the logic in the channels between the slices, along the west and
  east edges and in the SRAM channels, each more than 30 um from the slot
  bands.

The row that stays in `tb/pending`, the one pending list:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers take `clk_tx` at the pin and stand about 411 to 496 ps ahead
  of the rest of `clk_tx` at SS, in both modes, and the scan lockup latch
  that follows them in chain 8 shares their clock net. Three trees were
  tried (`runs/038_divider_skew_trials.rst`, [doc/clocking.rst](doc/clocking.rst)).

Weaknesses found and not mended:

- The top's setup, its hold at FF and flat timing ended below release
  1.3's: setup +21.3 against +27.8 ps (`tp0_data[8]`, a transport input),
  hold +11.0 against +11.9 ps (`ring_in_data[31]`), flat setup +15.1 against
  +23.3 ps (`tp1_valid`) and flat hold +10.7 against +11.5 ps. The top's
  placement and tree were built again over the slice's new views;
  `runs/061_spare_cells_release_1_4.rst` gives each path. The skew in
  `clk_tx` rose to 85.4 ps and in `clk_ring` to 43.9 ps at SS, within 120.
- The top's IR drop on VDD at the SRAM model rose from 0.72% to 0.90%, at a
  `clk_tx` buffer that the new tree put in the channel east of port 0's
  second SRAM.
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
  scan hops left (skew line entry to entry: 7 to 65). The report classes a buffer by its
  worst path, so a buffer that served a hop and a functional path counted
  as a scan buffer before; this reading was not checked buffer by buffer.
- The nine hold buffers out of chain 8's lockup latch kept 174.7 ps of hold
  at SS in release 1.3's final timing, which does not need them; release
  1.4 was not read again there.
- The top's buffers on `scan_in[7:0]` (146, release 1.2: 178) were not
  investigated; the top's buffer classes move by up to 250 between layouts
  of the same constraints (transport inputs 1,389 to 1,474 and ring inputs
  140 to 77 from release 1.3 to 1.4).
- The test-mode capture class stays at 506 buffers in each slice.
- An off slot still clocks the whole skew line at every frame advance, about
  1 mW in each off slice (design review G10), in the released RTL.
- Four mutants survive the sign-off command's draws, all judged equivalent
  at the ports (`runs/030_mutant_survivors.rst`).
- The reference model does not check the held bits of a payload beat that
  a reset cuts mid-beat, the bytes that a more-skewed lane never sent, or a
  cut group whose bytes fit two readings ([doc/verification.rst](doc/verification.rst)).
- The port's LANE_CFG receiver (`tx_cfg_receive`) has the same form as the
  slice's old SKEW receiver; no run showed a fault there, 120 random starts
  of `make reset-sweep` included.
- Power and IR drop rest on the SRAM's typical-only model and are estimates.

Both levels are far below their estimated sizes (all levels 108,248 cells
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
| `make directed`, `directed-fails` | the directed tests of the skew line, the stripe buffer and the transport credit rate, each seen failing on faulty copies |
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
| `make compare-release-views` | the routed slice against release 1.3's slice views (`RELEASE=1.2`, `1.1` or `1.0` for older ones), built once from the release's commit |
| `make compare-release-cts`, `compare-release-cts-top`, `compare-release-cts-fails` | the design cells of the slice's clock-tree stage against release 1.3's; the top's, built on release 1.3's slice views; and the comparison seen failing |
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
| `make equiv-top-release` | the top's last netlist against release 1.1's RTL with `test_mode` and `scan_en` low |
| `make report-output-hold` | the hold path of one output as the sign-off timer reads it |
| `make trial-divider-band`, `trial-slice-tree` | the trial trees of the divider registers (run 038) |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
