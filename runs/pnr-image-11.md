# Eleventh place and route of the whole image

The image of commit 956dd66 was synthesized and placed and routed on seeds 1
to 8 side by side (`make -j8 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6 7 8"
pnr-seed-1 ... pnr-seed-8`) on a 15-core machine, while the netlist smoke test
ran beside it. Seeds 6, 7 and 8 meet every clock. The image RTL did not stay
at 956dd66: the short top-level case reset_cam_b then failed on it (the line
writer counted a line in ABORTED, because the camera units took their reset
one edge after the line store's input queue), and the mend of 2cf720b was
routed again on the twelfth route (`runs/pnr-image-12.md`).

![placement of seed 6](pnr-image-11.png)

Seed 6.

## What changed since the ninth route

- Each side of the FIFO, held register and pulse crossings takes its own
  domain's reset through a two-register copy at its clock, as the tenth route
  had it, so its pointers and storage address change at its clock edges only
  (review rows X2 and X3).
- The camera units and the rx MAC take their domain reset through one register
  at their clock.
- The classifier sequencer takes the registered start without the reset gate,
  which was the worst core path of the ninth route.
- The SRAM controller's register port and DQ delay controls take a local copy
  of the power-on reset, and each cutter registers the line status beside its
  comparisons, the two other misses of the ninth route.

The floorplan kept 17,533 cells in camera A's region and 17,578 in camera B's
on every seed. The netlist has 61,943 TRELLIS_COMB, 52,554 TRELLIS_FF (129 more than the
ninth route) and 201 of 208 DP16KD.

## Result

Every seed finished, after 26 to 63 minutes of router1.

| Clock | Required (MHz) | Ninth route, seeds 3, 5, 6 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| cam_a | 60 | 75.91 to 77.88 | 83.79 | 82.10 | 76.74 | 76.55 | 78.89 | 78.46 | 74.23 | 74.99 |
| cam_b | 60 | 77.89 to 85.26 | 81.35 | 80.85 | 82.99 | 78.31 | 82.87 | 79.97 | 78.96 | 74.83 |
| sram | 150 | 152.07 to 170.59 | **144.34** | 191.28 | **140.49** | **143.06** | **140.45** | 171.67 | 158.83 | 168.04 |
| core | 120 | 120.06 to 126.41 | 121.92 | **119.40** | **119.53** | 127.05 | **118.99** | 123.56 | 125.02 | 120.05 |
| host | 125 | 140.83 to 151.70 | 131.41 | 137.84 | 134.46 | 130.34 | 138.99 | 147.23 | 137.46 | 137.70 |
| rx | 125 | 180.08 to 211.64 | 202.35 | 218.15 | 191.17 | 195.85 | 208.68 | 215.05 | 199.92 | 198.37 |

The core clock's spread moved up: 118.99 to 127.05 MHz over the eight seeds,
against 104.19 to 126.41 over the ten finished seeds of the ninth and tenth
routes, and the weight pass load is the worst core path on seed 8 only. The sram
clock now misses on four seeds.

## Critical paths and causes

From `setup-paths` (slack, delay, levels, start and end):

```
seed 1 sram | -0.261 | 6.928 | 1 | core.line_store.controller.landed_TRELLIS_FF_Q_50 (6, 85) -> core.line_store.controller.g_queue[1].slot[0]_TRELLIS_FF_Q_57.DI (85, 18)
seed 4 sram | -0.323 | 6.990 | 0 | core.host.bus.gen_bridge[2].bridge.domain_reset_TRELLIS_FF_Q (19, 84) -> core.line_store.sram_reset_fanout.copy_TRELLIS_FF_Q_9.M (99, 14)
seed 3 sram | -0.451 | 7.118 | 0 | core.host.bus.gen_bridge[2].bridge.domain_reset_TRELLIS_FF_Q -> core.line_store.sram_reset_fanout.copy_TRELLIS_FF_Q.M
seed 3 core | -0.033 | 8.366 | 9 | core.cutter_a.status_here_TRELLIS_FF_Q -> core.cutter_a.lines_committed_TRELLIS_FF_Q.DI
seed 5 sram | -0.453 | 7.120 | 1 | core.line_store.controller.landed_TRELLIS_FF_Q_26 (6, 83) -> core.line_store.controller.g_queue[0].slot[0]_TRELLIS_FF_Q_184.DI (79, 12)
seed 5 core | -0.082 | 8.415 | 9 | core.cutter_b.status_here_TRELLIS_FF_Q (59, 14) -> core.cutter_b.lines_committed_TRELLIS_FF_Q.DI (62, 17)
seed 2 core | -0.042 | 8.375 | 0 | core.cutter_a.sine.0.0 (71, 82) -> core.cutter_a.sine_value_TRELLIS_FF_Q_14.M (49, 20)
seed 8 core | -0.026 | 8.359 | 3 | core.classifier.sequencer.after_layer_TRELLIS_FF_Q_2 (21, 57) -> core.classifier.sequencer.next_weight_pass_TRELLIS_FF_Q_1.LSR (94, 21)
```

- The SRAM controller lands each entry of a write queue in a register without
  an enable, and that register is placed beside the queue's block RAM, which
  with 201 of 208 blocks in use can lie across the die from the head slots.
  A second landing register, with one more head slot for the longer fetch loop,
  would split that route.
- The sram reset register, which is named after the register bridge's port
  and also feeds the bridge, was placed beside the bridge on seeds 3 and 4, up
  to 80 columns from the line store. A copy of its own for the bridge, as the core domain
  has, would let it sit beside the line store.
- The cutter's line status comparison, now from the local status register,
  is 9 levels deep and misses by up to 0.082 ns on seeds 3 and 5; the sine table block
  of cutter A was placed 62 rows from its output register on seed 2.
- On seed 8 nextpnr reports core at 120.05 MHz, while `setup-paths` times the
  sequencer's weight pass load 0.029 ns longer and finds -0.026 ns. Its two
  registers were placed 73 columns apart, because the weight pass drives the
  weight block RAMs, which are spread over the die. Seeds 6 and 7 meet core in
  both tools (+0.229 ns on seed 6).

## Checks on seeds 6, 7 and 8

- Hold: `hold_check: PASS 124398 path ends on 8 clocks` on all three.
- Crossings: 80 groups of 80 met on each, `pnr_report: all clocks and
  crossings met`. The slowest peer reset synchronizer route on seed 6 is
  `| cam_b_clock | sram_clock | peer reset synchronizer | peer reset | 1 | 6.67 | 3.82 | met |`.
  The copies of a side's own reset are not crossings and add no group.
- I/O budget on the phased designs: `io_budget: PASS 11 checks` on all three.
- ref60 phase, set by the flow: cameras A and B within 0.128 and 0.123 ns of
  their targets on seed 6, 0.128 and 0.074 ns on seed 7 and 0.134 and 0.032 ns
  on seed 8, against 0.149 ns.
- `setup_paths: PASS` on all eight seeds, with the seed 8 core difference
  noted above; seed 7's worst core path is a register bridge address into the
  classifier's shift registers at +0.334 ns.
- `make -f mk/flow.mk pnr FLOW_SEED=6 FLOW_SEEDS="6 7 8 1"` passes on these
  routes and packs the bitstream of seed 6 (1,822,363 bytes, not committed).

## Not checked

Seeds 1 to 5 were not given the hold, crossing and I/O budget checks.
