# Third place and route of the whole image

The image of commit f92692b was synthesized and placed and routed on seeds 1,
2 and 3 side by side with `make -f mk/flow.mk pnr-seed-1 pnr-seed-2 pnr-seed-3`,
with the same tools and settings as the second route (`--placer static`,
router1, `scripts/image_floorplan.py`, no allow-fail option). The checks ran on
seed 2 with `make -f mk/hold.mk hold-check crossing-check` and
`make -f mk/iobudget.mk io-budget`, given the route by `HOLD_ROUTED` and
`IOBUDGET_ROUTED`.

![placement of seed 2](pnr-image-3.png)

Colours as in the first record. Camera A's logic (yellow) is split between the
left edge, where its pins are, and the right half of the die. The static placer
put part of its labeler beside camera B, and no region constraint holds it.

## What changed since the second route

This image has the core control rework and lost-object count (713fc8a), the
T(n + 3) projection, the registered last phase of the line trigger, the SRAM
controller's shorter crossing paths (1bcad39), the twice-registered DQ delay
controls (f92692b), the patch export (0c376b2), and ref60 left to nextpnr's own
global promotion (48b9fb3).

## Result

Seeds 2 and 3 finished, after 57 and 78 minutes of router1. Seed 1 still had
162,000 arcs to route after an hour and was stopped.

| Clock | Required (MHz) | Second route, seeds 1 to 3 | Third route, seed 2 | Third route, seed 3 |
|---|---|---|---|---|
| cam_a | 60 | 69.26 to 74.37 | 73.15 | 73.58 |
| cam_b | 60 | 70.66 to 76.63 | 78.46 | 75.65 |
| sram | 150 | 122.00 to 122.35 | 128.75 | 127.29 |
| core | 120 | 95.79 to 99.37 | 106.02 | 89.19 |
| host | 125 | 134.43 to 155.71 | 157.43 | 153.87 |
| rx | 125 | 175.96 to 197.01 | 197.20 | 189.50 |

```
Info:     routing clock net $glbnet$core_clock using global 6
Info:     routing clock net rx_clock using global 7
Info:     routing clock net board.sram_clock_out using global 8
Global clocks routed: 9 of 9
```

All nine global clocks have a route. Seed 2 uses 55,782 TRELLIS_COMB (67%),
49,716 TRELLIS_FF, 165 of 208 DP16KD and 86 multipliers. Per unit (`scripts/pnr_report.py`):

| Unit | LUT cells | Estimate | EBR | Estimate |
|---|---|---|---|---|
| camera receiver, flat field, line writer (each) | 1,415, 1,453 | 3,200 | 11 | 9 |
| labeler (each) | 6,804, 6,719 | 5,500 | 28 | 8 |
| line store and SRAM controller | 3,695 | 2,500 | 23 | 6 |
| cutters | 6,695 | 7,000 | 4 | 24 |
| classifier and patch RAM | 5,963 | 16,000 | 31 | 56 |
| patch export | 433 | none | 3 | none |
| pairing, scheduler, valve links | 10,545 | 3,500 | 16 | 6 |
| host path | 4,881 | 3,000 | 10 | 6 |

## Critical paths and causes

- core, 9.43 ns on seed 2 and 11.21 ns on seed 3 (5 logic cells, 7.85 and
  9.63 ns routing): from the write side of the host path's result FIFO across
  the die (4.24 and 4.54 ns) into the result writer's word shift in core
  control. The FIFO sits beside the host path in the lower left.
  Commit ce13f39 puts a two-entry register slice with registered
  ready between the writer and the FIFO. It has not been routed.
- sram, 7.77 and 7.86 ns (9 and 8 logic cells): through the SRAM
  controller's register read multiplexer. Commit 0a32e0f registers the request
  beside the multiplexer. It has not been routed, and the multiplexer itself is
  still nine levels deep on this route.

## Checks on seed 2

Hold: no negative slack on 116,705 path ends of all eight register clocks,
worst +0.349 ns.

```
hold_check: PASS 116705 path ends on 8 clocks
```

Crossings: 67 rows met their bounds and 5 were unlisted, the same five paths as
on the second route. This image predates dacc648, which registers the camera
start-up outputs and synchronizes the camera reset requests, so only the
ref60 start-up release of the lane resets is expected to stay unlisted.

I/O budget: RGMII receive delay and skew, RGMII transmit skew and both valve
link skews pass. The ref60 offset misses its 0.149 ns bound on both cameras:

```
io_budget:   camera A: routed offset +1.367 ns, REF60 phase 0 steps of 0.2976 ns, ... 51 steps would centre it
io_budget:   camera B: routed offset +1.344 ns, REF60 phase 0 steps of 0.2976 ns, ... 51 steps would centre it
```

The phase parameters are still 0, because the same parameter also moves ref60
in the simulation model, which has no route delay.
