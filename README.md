# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.3](doc/images/usb4_tx_routed.png)

*The routed top of release 1.3 (run 057), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

**Release 1.3 is commit 768e01b.** It recovers the hold buffers that the
scan chains' hops took: each slice chain and the top's chains 8 and 9 are
now stitched again once the clock tree is final, by clock leaf, so that
consecutive flops share the net that drives their clock pins
([doc/floorplan.rst](doc/floorplan.rst), "Scan chains"). The block's hold
buffers fell from 19,267 to 9,127 at the same pins, RTL, limits and bench.
Its run, run 058, is `make signoff` from a clean clone of 768e01b with an
empty `build/`: SIGNOFF PASS with the release bars at both levels, 12 of 12
steps, layouts equal to run 057's ([doc/release.rst](doc/release.rst),
`runs/058_release_1_3.rst`). CI (`.ci/run` with an empty HOME) passed 4 of
4 steps on 768e01b (run 059). The work and its trials are in
`runs/057_scan_order_release_1_3.rst`. Release 1.2 is commit dfe7a47 (run
054), release 1.1 commit e68ed8d (runs 051 and 056) and release 1.0 commit
1a96671 (run 047, repeated from a clean clone as run 060: SIGNOFF PASS,
12 of 12 steps, record check passed), each buildable from its own commit
with `make signoff`. The repository carries no tags. Figures below come from
run 057, whose sign-off figures `runs/signoff.csv` records and run 058
compared, unless the table names another; `runs/runs.csv` lists every run.
The commits after 768e01b change documents and run records only.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 057 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, gatesim 24 of 24 | run 057 |
| scan hop class, each slice / inside the top | <= 200 / <= 320 | 53 / 235 (release 1.2: 1,399 / 641) | `make report-hold-buffers`, run 057 |
| hold and padding buffers, top + 8 slices | < 10,000 | 9,127 (release 1.2: 19,267) | same |
| PHY padding buffers, every slice and the top | 0 | 0 | same |
| slice utilization | 68% to 72% (plan 70%) | 68.8% (release 1.2: 71.6%) | `make check-floorplan`, run 057 |
| slice power at TT, `workload` run | <= 4.5 mW, <= release 1.2 | 3.14 mW (release 1.2: 3.21) | run 057 |
| top power at TT, slices and SRAMs included | <= 80 mW, <= release 1.2 | 56.4 mW (release 1.2: 56.7) | run 057 |
| top's own share (`power_mw - macro_power_mw`) | recorded | 24.5 mW (release 1.2: 24.3) | run 057 |
| slice setup / hold, worst of both modes | >= 0 | +147.8 ps / +5.3 ps (release 1.2: +148.6 / +5.2) | run 057 |
| top setup / hold, worst of both modes | >= 0 | +27.8 ps (func SS) / +11.9 ps (FF) (release 1.2: +28.4 / +11.7) | run 057 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 057 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 057 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +23.3 ps setup (func SS), +11.5 ps hold (FF) | `make flat-timing`, run 057 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 549.0 / 306.2 ps | `make report-clocks-flat`, run 057 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 603.7 / 335.5 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 80.8 / 69.2 ps, the divider's two registers and its lockup latch aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 24.4, 8.1, 28.8 ps | same |
| skew at crossing register pairs, SS | <= 120 ps | at most 98.8 ps | same |
| skew of the test clock in scan shift, SS / FF | <= 120 ps | 103.9 / 80.8 ps | same |
| PHY words against `phy{s}_clk` in shift, hold, SS / FF | >= 0 | +123.5 / +47.5 ps | same |
| top's beats and `rst_div` against the slices' minima in shift, FF | >= -85 / -125 ps | +17.7 / +71.2 ps | same |
| top IR drop, SRAMs at their model's figure | <= 2% | 0.72% VDD, 0.76% VSS | run 058 |
| slice IR drop | <= 1% | 0.20% | run 058 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 0.99% VDD / 1.04% VSS (top 0.79% / 0.85%, slice 0.20% / 0.19%) | run 058 |
| latency, routed (`make report-latency`) | <= 23 ns | 20.83 ns SS, 20.66 ns FF | run 058 |
| SLVT share | <= 35% | slice 0.1%, top 3.7% | `scripts/check_vt.tcl`, run 058 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures within | `make compare-views`, run 058 |
| latency, lane alignment, throughput in the bench | <= 23 ns, <= 1 word, >= 120 Gb/s | 20.5 ns, 1 word, 120.7 Gb/s | run 057 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim`, run 057 |
| coverage and mutants, both levels | 90%; 26 of 30 / 14 of 20 | passed | run 057 |

The power by unit and by class is in the specification's power section
([doc/spec.rst](doc/spec.rst)).

## Status

Closed in release 1.3: the scan hop classes (53 buffers in each slice
against 1,399, and 235 inside the top against 641), the block's hold
buffers under 10,000, slice and top power no higher than release 1.2's,
the slice's utilization inside the plan's window without a new outline,
and the review rows S1 to S3 ([doc/design_review.rst](doc/design_review.rst)).
The test-mode capture minima of the beats and `rst_div` were derived again
from the test clock's window, tried at -70 ps and kept at -85 and -125 ps;
the flat clock report now checks the top's data against them
([doc/constraints.rst](doc/constraints.rst)). Closed in release 1.2: the
PHY padding, the attribution of every hold buffer by class, and the shift
mode of the flat clock report with the test clock's skew.

The row that stays in `tb/pending`, the one pending list:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers take `clk_tx` at the pin and stand about 407 to 488 ps ahead
  of the rest of `clk_tx` at SS, in both modes, and since release 1.3 the
  scan lockup latch that follows them in chain 8 shares their clock net.
  Three trees were tried (`runs/038_divider_skew_trials.rst`,
  [doc/clocking.rst](doc/clocking.rst)).

Weaknesses found and not mended:

- Each slice keeps 102 hold buffers on its PHY outputs for the functional
  bound (release 1.2: 79), which the plan keeps.
- The slice's functional classes rose by 129 buffers as the scan hops left
  (skew line entry to entry: 7 to 65). The report classes a buffer by its
  worst path, so a buffer that served a hop and a functional path counted
  as a scan buffer before; this reading was not checked buffer by buffer.
- The nine hold buffers out of chain 8's lockup latch keep 174.7 ps of hold
  at SS in the final timing, which does not need them.
- The top's buffers on `scan_in[7:0]` (146, release 1.2: 178) keep at least
  20.8 ps of hold at FF and were not investigated; the top's buffer classes
  move by up to 250 between layouts of the same constraints.
- The top's setup, hold at SS and flat setup ended 0.6, 3.1 and 1.2 ps
  below release 1.2's, and the scan hop into the divider's register is now
  the top's second setup path (+28.6 ps); `runs/057_scan_order_release_1_3.rst`
  gives each path.
- The test-mode capture class stays at 507 buffers in each slice.
- An off slot still clocks the whole skew line at every frame advance, about
  1 mW in each off slice (design review G10).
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
against about 270,000 at SKEW_DEPTH 31), and neither was padded.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow of both levels at full size from a clean
`build/` to GDS with its equivalence proofs, early sign-off of each level's
placed database, the floorplan check, the scan shift runs, the directed
tests of the clock gates and the SLVT check. The flow's expensive stages take content copies of their inputs
(`build/inputs`), so a fresh checkout beside an old build redoes only what
its changes reach. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make directed`, `directed-fails` | the directed tests of the skew line and the stripe buffer, and both seen failing on faulty copies |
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
| `make compare-release-views` | the routed slice against release 1.2's slice views (`RELEASE=1.1` or `1.0` for older ones), built once from the release's commit |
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
