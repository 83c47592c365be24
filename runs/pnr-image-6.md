# Sixth place and route of the whole image

The image of commit b616be1 was synthesized and placed and routed on seeds 1
to 6 side by side (`make -j6 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6"
pnr-seed-1 ... pnr-seed-6`, `--placer static`, router1, the floorplan of the
fifth route) in a clean worktree, with the top-level cases and the netlist
build running beside it (load average 9 to 13 on 15 cores).
`make -f mk/hold.mk setup-paths` was run on seeds 1, 3 and 4. The hold,
crossing and I/O budget checks were not run on this route, because the
seventh route followed at once with the fix below.

![placement of seed 3](pnr-image-6.png)

Seed 3. Camera A (yellow) stays on the left half and camera B (blue) on the
right half.

## What changed since the fifth route

The register read-back pipelines, line store reset copies and cutter credit
(e13e8d1), the second version of the lane training (bd9c52d), the register
bridge whose domain side changes only at its clock edges and keeps a local
reset copy, the classifier's registered start, and reset copies for the host
path's parts and each bridge's host side (b616be1).

## Result

Seeds 1, 3 and 4 finished in 39 to 43 minutes of router1 after 6 to 8
minutes of placement, against 120 minutes on the fifth route. Seeds 2 and 5
still had 42,440 and 34,913 arcs to route and seed 6 had 74,185 after about
45 minutes; they were stopped when the seventh route was started.

| Clock | Required (MHz) | Fifth route, seeds 3 and 4 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cam_a | 60 | 79.87, 75.95 | 79.50 | 78.13 | 75.15 |
| cam_b | 60 | 82.22, 82.30 | 72.66 | 76.23 | 79.31 |
| sram | 150 | 126.82, 128.73 | 179.60 | 162.07 | 168.80 |
| core | 120 | 96.98, 94.80 | **116.18** | 120.00 | **116.59** |
| host | 125 | 139.26, 123.43 | 149.70 | 132.38 | 148.90 |
| rx | 125 | 186.29, 180.41 | 213.68 | 229.89 | 192.98 |

The netlist uses 61,699 TRELLIS_COMB (74%), 51,943 TRELLIS_FF, 201 of 208
DP16KD and 86 multipliers. The sram and host clocks now meet on every seed:
the bridge no longer pulls the sram reset register beside the host, and each
host part has its own reset copy. Seed 3's core path has zero slack
(0.000004 ns); nextpnr reports it as a failure, `scripts/pnr_report.py` as
met, since it accepts an achieved frequency equal to the required one.

## Critical paths and cause

Every worst core path ends in the patch export at the top left of the die:

```
seed 3 | +0.000 | 8.333 | 6 | core.control.sequencer.class_take_due (68, 43) -> core.patch_export.armed_hit.DI (29, 83) |
seed 3 | +0.141 | 8.192 | 9 | core.patch_export.store_write_address (31, 73) -> core.patch_export.send_index.LSR (31, 79) |
seed 1 | -0.274 | 8.607 | 3 | core.classifier.patch_released (77, 78) -> core.patch_export.records_skipped.CE (70, 44) |
seed 1 | +0.110 | 8.223 | - | -> core.cutter_a.state.CE |
```

The classifier's start is registered now, but the patch export still armed
on the job sequencer's unregistered take, through the same LUT as the
classifier's start input, and took the classifier's patch release straight
into its copy state and counters. Commit cebda11 registers the arm, its job
number and the release in the export, registers the last-word compare of the
copy, and counts sent and skipped records a cycle late. The seventh route
carries it.

## ref60 phase

The flow set each finished seed's phase after routing. Camera A and camera B
were left with 0.146 and 0.088 ns on seed 3 (50 and 51 steps), 0.094 and
0.053 ns on seed 1 (51 and 51) and 0.148 and 0.032 ns on seed 4 (53 and 52),
against 0.149 ns.

## Not checked

Hold, crossings and the I/O budget were not checked on this route, no
bitstream was packed, and seeds 2, 5 and 6 did not finish.
