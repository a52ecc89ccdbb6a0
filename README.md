# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.2](doc/images/usb4_tx_routed.png)

*The routed top of release 1.2 (run 053), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

**Release 1.2 is commit dfe7a47.** It recovers the slice area that release
1.1 spent on padding its PHY outputs for a scan-shift hold budget: the top's
locked limits now time the PHY words against `phy{s}_clk` at the pin in both
modes, the padding is gone, and each slice fills 71.6% of its core
(release 1.1: 73.0%). A delay in the bypass leg of the divided clocks keeps
the test clock of the scan shift mode within the 120 ps skew limit, which
the flat clock report now checks. Its run, run 054, is `make signoff` from a
clean clone of dfe7a47 with an empty `build/`
([doc/release.rst](doc/release.rst), `runs/054_release_1_2.rst`). The work
behind it is in `runs/053_area_release_1_2.rst`. CI (`.ci/run` with an
empty HOME) passed 4 of 4 steps on dfe7a47 (run 055). Releases 1.1 (commit
e68ed8d) and 1.0 (commit 1a96671) stay buildable from their commits with
`make signoff`: release 1.1's run was repeated from a clean clone after
1.2 was cut (run 056, SIGNOFF PASS, layouts equal to run 051), and release
1.0's run 047 was not repeated. The repository carries no tags. Figures below come from run
053, whose recorded sign-off figures run 054 compared, unless the table
names another; `runs/runs.csv` lists every run and `runs/signoff.csv` the
sign-off command's recorded figures. The commits after dfe7a47 change
documents and run records only.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 053 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, gatesim 24 of 24 | run 053 |
| slice utilization | <= 72% (plan 70%) | 71.6% (release 1.1: 73.0%) | `make check-floorplan`, run 053 |
| PHY padding buffers, every slice and the top | 0 | 0 (release 1.1: 759 in each slice) | `make report-hold-buffers`, run 053 |
| hold and padding buffers, top + 8 slices | < release 1.1 | 19,267 (release 1.1: 23,422) | same |
| slice power at TT, `workload` run | <= 4.5 mW | 3.21 mW (release 1.1: 3.30) | run 053 |
| top power at TT, slices and SRAMs included | <= 80 mW | 56.7 mW (release 1.1: 57.7) | run 053 |
| top's own share (`power_mw - macro_power_mw`) | recorded | 24.3 mW (release 1.1: 24.5) | run 053 |
| slice setup / hold, worst of both modes | >= 0 | +148.6 ps / +5.2 ps (release 1.1: +149.6 / +4.1) | run 053 |
| top setup / hold, worst of both modes | >= 0 | +28.4 ps (func SS) / +11.7 ps (FF) (release 1.1: +13.1 / +10.6) | run 053 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 053 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 053 |
| top IR drop, SRAMs at their model's figure | <= 2% | 0.78% VDD, 0.74% VSS | run 053 |
| slice IR drop | <= 1% | 0.20% | run 053 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 1.06% VDD / 1.02% VSS (top 0.86% / 0.83%, slice 0.20% / 0.19%) | run 053 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +24.5 ps setup (func SS), +8.7 ps hold (FF) | `make flat-timing`, run 053 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 551.1 / 307.7 ps | `make report-clocks-flat`, run 053 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 604.4 / 335.6 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 76.2 / 67.4 ps, the divider's two registers aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 28.0, 11.9, 31.0 ps | same |
| skew at crossing register pairs, SS | <= 120 ps | at most 102.3 ps | same |
| skew of the test clock in scan shift, SS / FF | <= 120 ps | 109.5 / 79.0 ps (release 1.1: 183.1 / 100.8) | same |
| PHY words against `phy{s}_clk` in shift, hold, SS / FF | >= 0 | +125.7 / +49.0 ps | same |
| latency, routed (`make report-latency`) | <= 23 ns | 21.00 ns SS, 20.74 ns FF | run 053 |
| latency, lane alignment, throughput in the bench | <= 23 ns, <= 1 word, >= 120 Gb/s | 20.5 ns, 1 word, 120.7 Gb/s | run 053 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim`, run 053 |
| SLVT share | <= 35% | slice 0.1%, top 4.2% | `scripts/check_vt.tcl`, run 053 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures within | `make compare-views`, run 053 |
| coverage and mutants, both levels | 90%; 26 of 30 / 14 of 20 | passed | run 053 |

The power by unit and by class is in the specification's power section
([doc/spec.rst](doc/spec.rst)).

## Status

Closed in release 1.2: the slice utilization (row
`floorplan:usb4_tx_slice:utilization` removed from `tb/pending`), the PHY
padding, the attribution of every hold buffer by class at both levels
(`make report-hold-buffers`), the shift mode of the flat clock report, the
test clock's skew in shift, and the review rows A1 to A4 and D1 to D6
([doc/design_review.rst](doc/design_review.rst)).

The row that stays in `tb/pending`, the one pending list:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers take `clk_tx` at the pin and stand about 410 to 490 ps ahead
  of the rest of `clk_tx` at SS, in both modes. Three trees were tried
  (`runs/038_divider_skew_trials.rst`, [doc/clocking.rst](doc/clocking.rst)).

Weaknesses found and not mended:

- Each slice keeps 79 hold buffers on its PHY outputs for the functional
  bound (words at least 38 ps after `phy_clk` at FF), which the plan keeps.
- The top's hold buffers on `scan_in[7:0]` (178) keep about 100 ps of hold
  at FF once routed and were not investigated; the top's buffer classes move
  by up to 250 between layouts of the same constraints.
- The slice's shift-mode scan chain hops took 1,399 hold buffers, against
  1,279 in release 1.1 and 818 in release 1.0, since the clock gates of
  release 1.1 widened the slice's skew.
- The worst crossing pair rose from 98.3 to 102.3 ps, and the top's hold at
  SS from +30.4 to +23.6 ps; neither is a worst slack of its mode.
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
