# Twelfth place and route of the whole image

The image of commit 2cf720b was synthesized and placed and routed on seeds 1
to 8 side by side (`make -j8 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6 7 8"
pnr-seed-1 ... pnr-seed-8`) on a 15-core machine loaded by the short and
full-length top-level cases, the four-state run, coverage and the netlist smoke
test. Seeds 3, 5, 6 and 7 meet every clock. Seed 6 is the committed seed.

![placement of seed 6](pnr-image-12.png)

Seed 6.

## What changed since the eleventh route

- The line store's camera input queue takes the camera unit reset, the same
  register as the line writer, instead of the domain reset. On 956dd66 the
  line writer took the reset one edge after the queue, so a camera reset in
  mid-line counted the line in ABORTED and reset_cam_b failed.
- The sram register bridge takes a reset copy of its own, so that the sram
  reset register is no longer placed beside the bridge.

The netlist has 61,842 TRELLIS_COMB, 52,556 TRELLIS_FF and 201 of 208 DP16KD.
The floorplan kept 17,521 cells in camera A's region and 17,506 in camera B's
on every seed.

## Result

Every seed finished, after 39 to 83 minutes of router1 on the loaded machine.

| Clock | Required (MHz) | Eleventh route, seeds 6 to 8 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 | Seed 8 | Seed 5 | Seed 7 |
|---|---|---|---|---|---|---|---|---|---|---|
| cam_a | 60 | 74.23 to 78.46 | 74.73 | 78.46 | 77.85 | 79.21 | 81.91 | 79.80 | 79.85 | 78.99 |
| cam_b | 60 | 74.83 to 79.97 | 78.05 | 84.57 | 84.52 | 79.03 | 78.52 | 79.03 | 76.01 | 76.78 |
| sram | 150 | 158.83 to 171.67 | 158.53 | 169.26 | 173.04 | 173.49 | 164.45 | 154.66 | 157.58 | 151.91 |
| core | 120 | 120.05 to 125.02 | **115.18** | **110.89** | 120.67 | **111.81** | 125.79 | **114.47** | 127.57 | 121.85 |
| host | 125 | 137.46 to 147.23 | 135.69 | 146.31 | 143.02 | 137.89 | 135.21 | 148.57 | 135.41 | 141.18 |
| rx | 125 | 198.37 to 215.05 | 205.89 | 184.26 | 227.95 | 214.82 | 186.08 | 199.00 | 193.57 | 202.27 |

The sram clock meets on every seed, against four misses on the eleventh
route, because the sram reset register no longer sits beside the
bridge. The core clock misses on four seeds, by up to 0.685 ns.

## Critical paths and causes

From `setup-paths` on the seeds that miss (slack, delay, levels, start and end):

```
seed 1 core | -0.349 | 8.682 | 3 | core.control.sequencer.class_state_TRELLIS_FF_Q_1 (70, 45) -> core.control.sequencer.buffer_busy_TRELLIS_FF_Q.DI (65, 37)
seed 2 core | -0.685 | 9.018 | 3 | core.control.sequencer.class_take_due_TRELLIS_FF_Q (68, 39) -> core.patch_export.start_seen_TRELLIS_FF_Q.DI (45, 59)
seed 4 core | -0.622 | 8.955 | 9 | core.cutter_b.record_TRELLIS_FF_Q_6 (58, 18) -> core.cutter_b.lines_kept_TRELLIS_FF_Q.DI (65, 20)
seed 4 core | -0.430 | 8.763 | 8 | core.control.open_change_TRELLIS_FF_Q (18, 67) -> core.control.lost_count_TRELLIS_FF_Q_6.DI (11, 60)
seed 8 core | -0.406 | 8.739 | 9 | core.cutter_a.last_line_TRELLIS_FF_Q_1 (68, 4) -> core.cutter_a.lines_committed_TRELLIS_FF_Q.DI (73, 4)
seed 8 core | -0.230 | 8.563 | 2 | core.host.bus.gen_bridge[3].bridge.access_reset_TRELLIS_FF_Q (69, 28) -> core.host.patch_store.crossing.read_gray_held_TRELLIS_FF_Q_3.LSR (13, 40)
```

- The job sequencer's class take fans out across the die to the classifier
  and patch export starts, and its class state into the buffer flags.
- The cutters' line comparisons (the line kept and committed flags) are 9
  levels of 24-bit subtraction and compare behind registers placed beside
  them, and still miss by up to 0.622 ns when the cutter is spread.
- The core control's lost count takes an 8-level update.
- On seed 8 synthesis merged the core side's own reset copy of the patch
  store crossing with the register bridge's copy of the same core reset copy,
  because both are two registers from one net, so one pair of registers 56
  columns away drives both. A keep attribute on the copies would hold them
  apart.

None of these paths passes through a change made since the eleventh route. The core clock
moved from 110.89 to 127.57 MHz over these seeds against 118.99 to 127.05 on
the eleventh route, so the core clock is not yet closed with margin.

## Checks on seeds 3, 5, 6 and 7

- Hold: `hold_check: PASS 124400 path ends on 8 clocks` on all four.
- Crossings: 80 groups of 80 met on each, `pnr_report: all clocks and
  crossings met`, on all four. The slowest peer reset synchronizer route on seed 6 is
  `| cam_b_clock | sram_clock | peer reset synchronizer | peer reset | 1 | 6.67 | 4.41 | met |`.
- I/O budget on the phased designs: `io_budget: PASS 11 checks` on all four.
- ref60 phase, set by the flow: cameras A and B within 0.003 and 0.137 ns of
  their targets on seed 6, 0.086 and 0.133 ns on seed 3 and 0.078 and 0.042 ns
  on seed 5 and 0.073 and 0.142 ns on seed 7, and within 0.145 ns on every
  seed, against 0.149 ns.
- `setup_paths: PASS` on seed 6 (worst core path +0.383 ns, the class take into
  the patch export start). On seed 3 it reports `FAIL rx_clock`, because
  nextpnr's worst rx path starts at the RX_CTL input register, which
  `setup-paths` times 0.089 ns shorter (the known limit of the script on I/O
  registers); rx meets at 227.95 MHz. Seed 5 gives the same report (0.08 ns
  shorter, rx at 193.57 MHz). Seed 3's worst core path is cutter A's
  kept-line comparison at +0.046 ns, seed 5's its committed-line comparison at
  +0.491 ns. On seed 7 `setup_paths: PASS`, worst core path the class take into
  the patch export start at +0.126 ns.
- `make -f mk/flow.mk pnr FLOW_SEED=6 FLOW_SEEDS="6 3 5 7"` passes on these
  routes and packs the bitstream of seed 6 (1,825,621 bytes, not committed).

## Not checked

Seeds 1, 2, 4 and 8 were not given the hold, crossing and I/O budget checks.
