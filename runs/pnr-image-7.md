# Seventh place and route of the whole image

The image of commit 7fcdaf7 was synthesized and placed and routed on seeds 1
to 6 side by side (`make -j6 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6"
pnr-seed-1 ... pnr-seed-6`, `--placer static`, router1, the floorplan of the
fifth route) in a clean worktree, with the top-level cases and the netlist
smoke test running beside it. On seeds 3 and 5 `make -f mk/hold.mk
hold-check crossing-check setup-paths` and `make -f mk/iobudget.mk
io-budget` were run with the scripts of that commit.

![placement of seed 5](pnr-image-7.png)

Seed 5. Camera A (yellow) stays on the left half and camera B (blue) on the
right half.

## What changed since the sixth route

The patch export registers the classifier's start, its job number and the
patch release (cebda11), and the register bridge holds its acknowledge low
while the copied reset clears the access state (7fcdaf7).

## Result

Seeds 1, 2, 3 and 5 finished after 33 to 57 minutes of router1. Seeds 4 and
6 still had 36,041 and 15,140 arcs to route after about 58 minutes and were
stopped when the eighth route was started.

| Clock | Required (MHz) | Sixth route, seeds 1, 3, 4 | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|---|
| cam_a | 60 | 75.15 to 79.50 | 76.86 | 81.16 | 78.23 | 78.51 |
| cam_b | 60 | 72.66 to 79.31 | 78.40 | 79.10 | 75.63 | 79.59 |
| sram | 150 | 162.07 to 179.60 | 173.55 | 168.24 | 199.04 | **114.76** |
| core | 120 | 116.18 to 120.00 | **117.56** | **108.04** | **119.53** | 122.64 |
| host | 125 | 132.38 to 149.70 | 144.80 | 136.11 | 153.07 | 134.57 |
| rx | 125 | 192.98 to 229.89 | 208.29 | 207.38 | 198.41 | 215.42 |

The netlist uses 61,602 TRELLIS_COMB (74%) and 201 of 208 DP16KD. Seed 5
meets the core clock for the first time, with every clock but sram; no seed
meets every clock.

## Critical paths and causes

The patch export's paths are gone. Each seed now fails on a path of its own:

```
seed 5 sram | -2.047 | 8.714 | core.line_store.controller.run (54, 73) -> committed_run logic (67, 9) -> run.M (54, 73) |
seed 5 sram | -1.529 | 8.196 | core.line_store.controller.commit_pending (73, 11) -> event_commit.LSR (39, 91) |
seed 3 core | -0.033 | 8.366 | core.control request_address -> address decode -> cut_bound.CE (81, 66) |
seed 2 core | -0.922 | 9.256 | core.result_slice.in_ready -> core.control.writer.upper -> record.LSR (100, 9) |
seed 1 core | -0.173 | 8.506 | core.classifier.sequencer.next_exists -> next_weight_pass.LSR |
seed 5 core | +0.179 | 8.154 | core.classifier.sequencer.next_layer (42, 41) -> row_second.LSR (26, 56) |
```

- Seed 5's sram miss is a placement of the line store controller's run and
  commit registers at the bottom of the die, 60 rows from the rest of the
  controller; no other seed shows it, and the cause of the pull was not
  found.
- The core control wrote its configuration registers straight from the
  address compare of the registered request; 20f5c3d decodes each written
  register into a flip-flop first.
- The result writer shifted its 244-bit record on the host's ready; 20f5c3d
  sends the words by index, so the ready reaches the word counter only.
- The classifier sequencer looked up the next pass's taps at the end of each
  period; 9203b7b registers them a cycle after the next pass changes.

## Checks on seeds 3 and 5

- Hold: `hold_check: PASS 123883 path ends on 8 clocks` on both.
- Crossings: all 72 groups met on both, the register bridge's request,
  acknowledge and data among them, `pnr_report: all clocks and crossings met`.
- I/O budget on the phased designs: `io_budget: PASS 11 checks` on both.
- ref60 phase: set by the flow on the four finished seeds, each camera within
  0.147 ns of its target against 0.149 ns.

## Not checked

Seeds 1 and 2 were not given the hold, crossing and I/O budget checks, and no
bitstream was packed.
