# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level (run 015), slices along the south edge, SRAM clusters at each port's centre](doc/images/usb4_tx_routed.png)

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

Figures come from the commits and runs named in the table; `runs/runs.csv`
lists every run. Nothing is signed off yet.

| target | limit | measured | from |
|---|---|---|---|
| slice setup at SS, 5% OCV, 41 ps uncertainty (div2 1.367 ns) | >= 0 | +142 ps, routed, sign-off command | run 020, flow of a8663c9 (logic, timing, layout and decks groups) |
| slice hold at SS and FF, func and shift | >= 0 | +5 ps | same run |
| slice DRC, LVS, routing, crossings, equivalence | clean | clean (stock-block DRC markers aside) | same run |
| slice utilization | 70% | 70.1% of a 69.12 x 50.76 um die | run 011 (`runs/011_ci_flow.rst`) |
| channels between slices | <= 10 um | 6.048 um | `doc/floorplan.rst`, run 011 |
| top setup at SS / FF, routed (flow's report) | >= 0 | +11 / +168 ps | run 015 (`runs/015_top_gds.rst`) |
| top hold at SS / FF, routed (flow's report) | >= 0 | +24 / +11 ps | run 015 |
| top router violations, overflow | 0 | 0, 0 | run 015 |
| insertion to full-rate flops, SS / FF | <= 650 ps | 549 / 313 ps | run 015, `doc/clocking.rst` |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 578 / 317 ps (slice part from its timing model: estimate) | run 015 |
| skew within clk_tx | <= 120 ps | 69 ps, but the four divider registers 145 to 312 ps apart (missed) | run 015 |
| skew at crossing pairs (beats, credits, rst_div, div2/div4) | <= 120 ps | at most 93 ps | run 015 |
| SLVT share | <= 35% | slice 0.2%, top 1.9% | runs 006a, 002b |
| throughput, three lanes (`port_gbps`) | >= 120 Gb/s | 120.70 | bench run `workload`, e343e45 |
| latency, transport to PHY word (`latency_ns`) | <= 23 ns | 19.82 (RTL simulation) | bench run `latency`, e343e45 |
| lane alignment (`lane_align_words`) | <= 1 word | 1 | bench run `latency`, e343e45 |
| mutants caught, over all modules / control logic | 85% / 70% | 70% (21 of 30) / passed | run 021 |
| slice size at SKEW_DEPTH 31 | about 30,000 cells | 11,208 cells | run 005 |
| top own size | about 30,000 cells | 19,112 cells | run 008 |
| static IR drop, 2% top and 1% slice | limits | not run | |
| top sign-off, both modes and corners | SIGNOFF PASS | not run | |

## Status

Closed: the specification and interface (doc/), the review table with both
reviews, the Murphi model of the lane-change protocol, the full-size RTL of
both levels, the reference model and the self-checking bench (eleven runs,
all passing on the RTL, with the three figures above), the constraints of
both modes at both levels with a written reason for every exception, and
the flow of both levels: the slice routes to GDS at 70% utilization and
passes the sign-off command's logic, timing, layout and deck checks; the top
is built on the designed floorplan with the plan's own clock trunks, routes
with no violation, meets setup and hold at SS and FF by the flow's report,
and is equivalent to the RTL.

Open: the sign-off command's run on the top; the skew of the divider's own
registers against the rest of clk_tx; IR drop; flat timing across the
hierarchy; the routed-database latency report; coverage; the scan shift
simulation; and the hand-off views of the top. The first mutant draw
caught 70% of the mutants over all modules against a bar of 85%; the
survivors need better tests. No full sign-off run has been made at either
level, and power and IR drop have not run. Both
levels are far below their estimated sizes (slice 11,208 cells at the top of
the SKEW_DEPTH range against 30,000), and neither was padded.
`signoff/pending` lists what is known to fail.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the flow of both levels at full size from a clean `build/`, early sign-off
of each level's placed database, the floorplan and scan check and the SLVT
check. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
