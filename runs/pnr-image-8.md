# Eighth place and route of the whole image

The image of commit 9203b7b was synthesized and placed and routed on seeds 1
to 6 side by side (`make -j6 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6"
pnr-seed-1 ... pnr-seed-6`, `--placer static`, router1, the floorplan of the
fifth route) in a clean worktree, with the short and full-length top-level
cases running beside it (load average about 14 on 15 cores). On seeds 5 and 6
`make -f mk/hold.mk hold-check crossing-check setup-paths` and `make -f
mk/iobudget.mk io-budget` were run with the scripts of that commit.

![placement of seed 5](pnr-image-8.png)

Seed 5. Camera A (yellow) stays on the left half and camera B (blue) on the
right half.

## What changed since the seventh route

The core control decodes each written register into a flip-flop, the result
writer sends its words through an index instead of shifting its record
(20f5c3d), and the classifier sequencer looks up the next pass's taps a cycle
ahead (9203b7b).

## Result

Seeds 2, 4, 5 and 6 finished after 34 to 55 minutes of router1. Seed 1 still
had 76,149 arcs to route after about 42 minutes and was stopped; seed 3 had
9,628 left after about 60 minutes and was stopped before the landing.

| Clock | Required (MHz) | Seventh route, seeds 1, 2, 3, 5 | Seed 2 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| cam_a | 60 | 76.86 to 81.16 | 75.47 | 78.25 | 77.92 | 78.08 |
| cam_b | 60 | 75.63 to 79.59 | 74.70 | 77.02 | 85.98 | 81.77 |
| sram | 150 | 114.76 to 199.04 | **149.03** | 154.80 | 155.21 | 170.77 |
| core | 120 | 108.04 to 122.64 | **114.82** | **111.91** | **110.40** | **111.94** |
| host | 125 | 134.57 to 153.07 | 149.01 | 141.34 | 147.45 | 142.90 |
| rx | 125 | 198.41 to 215.42 | 144.36 | 167.87 | 170.82 | 175.13 |

The netlist uses 61,678 TRELLIS_COMB (74%), 52,036 TRELLIS_FF and 201 of 208
DP16KD. No seed meets the core clock; the cameras, host and rx meet theirs on
every seed, and sram on three of four.

## Critical paths and causes

`setup-paths` lists only two core endpoint groups with negative slack on each
of seeds 5 and 6:

```
seed 5 | -0.725 | 9.058 | 6 | core.control.writer.row_word (56, 71) -> core.control.writer.result_data.DI (58, 76) | 31 |
seed 5 | -0.492 | 8.825 | 6 | core.classifier.fetch.reset (74, 43) -> core.classifier.sequencer.next_weight_pass.LSR (76, 37) | 8 |
seed 6 | -0.600 | 8.933 | 3 | core.control.sequencer.class_take_due (66, 38) -> core.patch_export.arm.DI (36, 63) | 1 |
seed 6 | -0.122 | 8.455 | 9 | core.host.patch_store.crossing.full_pairs (24, 87) -> core.patch_export.send_index.LSR (29, 81) | 11 |
```

- The result writer's word index now selects one of eight words of a row
  that is spread over the die, through six levels, into the output word. The
  shift it replaced had the host's ready on a 244-bit enable instead. The
  selected word needs a register of its own ahead of the output word.
- The classifier's weight pass reset runs from the fetch unit's reset copy
  and the sequencer's start through the pass logic; a reset copy of the
  sequencer's own would cut it.
- The job sequencer's take reaches the patch export's arm register through
  one LUT, but the two are 55 tiles apart on seed 6; the take needs a
  register beside the job sequencer, or the export a region next to the core
  control.
- The patch store's crossing flags reach the export's send counter through
  nine levels.

The core figure moves from 108 to 123 MHz between placements of one netlist,
and each seed fails on a different path of 8.4 to 9.3 ns; the floorplan pins
only the array multipliers and the camera halves.

## Checks on seeds 5 and 6

- Hold: `hold_check: PASS 123933 path ends on 8 clocks` on both.
- Crossings: all 72 groups met on both, `pnr_report: all clocks and crossings
  met`.
- I/O budget on the phased designs: `io_budget: PASS 11 checks` on both.
- `setup_paths: PASS` on both (its worst path of every clock agrees with
  nextpnr's).
- ref60 phase: set by the flow on the four finished seeds, every camera within
  0.116 ns of its target against 0.149 ns.

## Not checked

Seeds 2 and 4 were not given the hold, crossing and I/O budget checks, no
bitstream was packed, and `make -f mk/flow.mk pnr` was not run as one target
because no seed meets every clock.
