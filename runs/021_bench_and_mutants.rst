Bench on the RTL, and the first mutant draw
===========================================

The bench's eleven runs first failed on three RTL misses, which the bench
reported at the PHY: the first lane change after ``rst_tx_n`` went to
LANE_CFG's reset value (two lanes, normal map) and only then to the value
written during the reset, so reversed ports sent their first words swapped;
SWITCH read twice the marker count, because the count stepped in both
``clk_tx`` cycles of a sampled report; and assertions fired at 0 ns from a
random start. After the fixes (the port asks the ring for LANE_CFG once out
of reset, the count steps once a ``div2`` cycle, the bench holds assertions
off until the first reset has acted) every run passes, in the sign-off
command's Verilator build and in ``make sim``::

  PASS  bench        15 of 15 items passed, 67 s
  figures: bench_port_gbps=120.7 bench_latency_ns=19.82 bench_lane_align_words=1

The first mutant draw at the top (``--only mutants``, 724 s on 4 cores)
caught 21 of 30 mutants over all modules (70%, the bar is 85%) and passed the
control-logic bar. The survivors over all modules::

  slice_skew_line.sv:74  delay[4] stuck at 0 in the tap compare
  tx_reset_seq.sv:106    constant bit in the reset branch of the enables
  tx_port.sv:73          group_step of port 1 inverted
  sync_2ff.sv:16         stage2_q[0] of a slice's state synchronizer stuck at 0
  tx_clock_div.sv:100    constant bit of the phase count's clear
  usb4_tx_slice.sv:98    rst_config_q of slice 7 stuck at 0
  slice_skew_line.sv     an entry's write address bit inverted (slice 4)
  slice_skew_line.sv:84  tap_q[28] stuck at 1 (slice 6)
  (one more in the run's mutants.csv)

Each needs a better test: the skew run sets only delays 0 and the maximum,
on few slices, so taps 16 to 30 and most slices' lines are not exercised;
port 1's step strobes and the phase count's clear are not observed apart
from port 0; a slice's lane-state status and its configuration reset are not
read after a reset of the slice's datapath alone. These tests have not been
written yet, and the row stands in ``signoff/pending``.
