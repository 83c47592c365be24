# Ninth place and route of the whole image

The image of commit 9b0f61c was synthesized and placed and routed on seeds 1
to 6 side by side (`make -j6 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6"
pnr-seed-1 ... pnr-seed-6`, `--placer static`, router1, the floorplan of the
fifth route) in a clean worktree, with the crossing testbenches and the short
top-level cases running beside it. On seeds 3, 5 and 6 `make -f mk/hold.mk
hold-check crossing-check setup-paths` and `make -f mk/iobudget.mk io-budget`
were run with the scripts of that commit, and `make -f mk/flow.mk pnr
FLOW_SEED=5 FLOW_SEEDS="5 1 2 3"` then packed the bitstream of seed 5 and ran
the same checks on it as one target (exit 0). The later commits up to the
landing change only the pulse crossing, which the image does not instantiate,
and testbenches, scripts and documents; `make -f mk/flow.mk synth` on a8032ad
wrote a netlist byte for byte equal to that of 9b0f61c.

![placement of seed 5](pnr-image-9.png)

Seed 5. Camera A (yellow) stays on the left half and camera B (blue) on the
right half. Yosys names part of the host register logic after the net that
feeds the camera B request synchronizer, so it is drawn under
`CORE.CAM_B_REQUEST_SYNC`.

## What changed since the eighth route

Every crossing primitive takes the other side's reset through a peer reset
synchronizer that samples it at its own clock, FIFO pointers cross through four
registers and toggles through five, and the held register's value and the
register bridge's host-side access words have no reset. The result writer
selects its next word a cycle ahead, the classifier sequencer was given a reset
copy of its own, and the patch export registers the classifier start twice and
keeps an unaccepted word in a skid register.

## Result

Seeds 1, 2, 3, 5 and 6 finished after 32 to 56 minutes of router1. Seed 4
still had 35,231 arcs to route after 80 minutes and was stopped.

| Clock | Required (MHz) | Eighth route, seeds 2, 4, 5, 6 | Seed 1 | Seed 2 | Seed 3 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| cam_a | 60 | 75.47 to 78.25 | 77.30 | 79.73 | 77.88 | 76.99 | 75.91 |
| cam_b | 60 | 74.70 to 85.98 | 82.14 | 76.98 | 85.26 | 78.65 | 77.89 |
| sram | 150 | 149.03 to 170.77 | **148.99** | **130.99** | 152.07 | 162.00 | 170.59 |
| core | 120 | 110.40 to 114.82 | **108.87** | **104.45** | 123.70 | 126.41 | 120.06 |
| host | 125 | 141.34 to 149.01 | 139.86 | 146.41 | 141.00 | 151.70 | 140.83 |
| rx | 125 | 144.36 to 175.13 | 210.84 | 197.75 | 180.08 | 186.53 | 211.64 |

Seeds 3, 5 and 6 meet every clock. The netlist uses 61,924 TRELLIS_COMB (74%),
52,425 TRELLIS_FF (389 more than the eighth route, for the peer reset
synchronizers, the longer pointer and toggle chains and the new timing
registers) and 201 of 208 DP16KD.

## Critical paths and causes

From `setup-paths` on seeds 1 and 2, which miss:

```
seed 1 core | -0.877 | 9.210 | 5 | core.classifier.fetch.reset (63, 61) -> core.classifier.sequencer.next_weight_pass.LSR (92, 23) | 8 |
seed 1 sram | -0.045 | 6.712 | 3 | core.line_store.controller.tag_ram.g_block[0].memory (62, 70) -> core.line_store.controller.tag_parts.DI (59, 23) | 5 |
seed 2 core | -1.252 | 9.585 | 8 | core.cutter_a.lines_committed_..._TRELLIS_FF_Q (60, 78) -> core.cutter_a.lines_committed.DI (69, 9) | 1 |
seed 2 core | -0.457 | 8.790 | 5 | core.classifier.fetch.reset (69, 53) -> core.classifier.sequencer.next_weight_pass.LSR (98, 37) | 8 |
seed 2 sram | -0.996 | 7.663 | 2 | core.line_store.controller.config_reset (91, 4) -> core.line_store.controller.delay_move.LSR (40, 81) | 1 |
```

- The classifier sequencer's weight pass register loads on the job start,
  and the job start is gated by the classifier's reset copy (named after the
  fetch unit's reset net), so that path is unchanged by the sequencer's new
  reset copy. The start register already takes the reset, so dropping the
  gate from the job start is the next step.
- On seed 2 one register of cutter A's committed line count was placed 69
  rows from the rest of its carry chain, and the sram configuration reset
  crosses the die to the DQ delay control.
- The result writer, job sequencer and patch store paths of the eighth route
  no longer appear among the misses. Patch export paths remain among the ten
  worst core groups on four seeds with +0.33 ns or more.

On the seeds that meet, the worst core paths are the same weight pass reset
(+0.422 ns on seed 5) and cutter A's committed line count (+0.004 ns on seed
6).

## Checks on seeds 3, 5 and 6

- Hold: `hold_check: PASS 124284 path ends on 8 clocks` on all three.
- Crossings: 80 groups met on each, `pnr_report: all clocks and crossings met`.
  The new groups are the peer reset synchronizers, for example
  `| sram_clock | cam_a_clock | peer reset synchronizer | peer reset | 1 | 16.67 | 1.17 | met |`
  on seed 5, each held to one period of its receiving clock.
- I/O budget on the phased designs: `io_budget: PASS 11 checks` on all three.
- `setup_paths: PASS` on all three (its worst path of every clock agrees with
  nextpnr's). On seed 2 it reports `FAIL rx_clock`, because nextpnr's worst rx
  path starts at the RX_CTL input register, which `setup-paths` times 0.192 ns
  shorter (a known limit of the script on I/O registers).
- ref60 phase: set by the flow on the five finished seeds, every camera within
  0.143 ns of its target against 0.149 ns.
- Bitstream of seed 5: 1,819,177 bytes, packed by `make -f mk/flow.mk pnr`
  (not committed).

## Not checked

Seeds 1 and 2 were not given the hold, crossing and I/O budget checks. Seed 4
did not finish routing.
