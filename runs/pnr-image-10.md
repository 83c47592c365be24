# Tenth place and route of the whole image

The image of commit 9fc6a93 on branch `own-reset` was synthesized and placed
and routed on seeds 1 to 6 side by side, with the flow of the ninth route
(`make -j6 -f mk/flow.mk FLOW_SEEDS="1 2 3 4 5 6" pnr-seed-1 ...
pnr-seed-6`), while the short and full-length top-level cases ran beside it.
The route decided that the branch does not land: no seed meets every clock.

![placement of seed 6](pnr-image-10.png)

Seed 6.

## What changed since the ninth route

Each side of the FIFO, held register and pulse crossings takes its own
domain's reset through a two-register copy at its clock, so its pointers and
storage address change at its clock edges only (review row X2), and the held
register's value, toggle and chain have no reset, so a source reset no longer
loses a write on its way (row X3). The netlist has 52,455 TRELLIS_FF against
52,425, 61,897 TRELLIS_COMB and 201 DP16KD.

## Result

Seeds 1, 3, 4, 5 and 6 finished after 52 to 69 minutes of router1, on a
machine loaded by the top-level cases. Seed 2 still had 26,777 arcs to route
after 68 minutes and was stopped.

| Clock | Required (MHz) | Ninth route, seeds 3, 5, 6 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| cam_a | 60 | 75.91 to 77.88 | 77.80 | 77.26 | 79.05 | 77.64 | 78.17 |
| cam_b | 60 | 77.89 to 85.26 | 78.03 | 73.22 | 81.12 | 82.88 | 79.07 |
| sram | 150 | 152.07 to 170.59 | 155.28 | 161.50 | 172.89 | 183.79 | 178.00 |
| core | 120 | 120.06 to 126.41 | **112.74** | **104.19** | **109.69** | **114.18** | 122.46 |
| host | 125 | 140.83 to 151.70 | 140.08 | 144.32 | 150.33 | 149.03 | **123.29** |
| rx | 125 | 180.08 to 211.64 | 186.92 | 208.77 | 195.31 | 186.39 | 189.04 |

nextpnr's worst core path is a different one on each seed and none of them
passes through the changed primitives: the job sequencer's class take into the
classifier start across the die (seed 3), pairing's held view into its slot
take (seed 4), cutter B's committed line count (seed 5) and the job
sequencer's class state (seed 1). Seed 6 misses host on the command engine's
bus write. The core clock moved from 104 to 126 MHz over the ten finished seeds of
the two routes of nearly one netlist, so the misses are read as placement
spread around a core clock that is not yet closed with margin, not as an
effect of the change.

## Not checked

No hold, crossing, I/O budget or setup-paths check was run on this route. The
branch's RTL passed every short top-level case but domain_resets (the same
errors as on the landed RTL), the four-state run and the netlist smoke test;
all eleven full-length cases pass on b0251ab (`make -f mk/top.mk
top-sim-full`), with the load figures of the landed RTL (worst decision
latency 1.338 and 1.378 ms, longest classification 17,308 cycles).
