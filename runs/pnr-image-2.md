# Second place and route of the whole image

The image of commit 04df522 was synthesized and placed and routed on seeds 1,
2 and 3 side by side with `make -f mk/flow.mk pnr-seed-1 pnr-seed-2 pnr-seed-3`
(Yosys 0.69, `synth_ecp5 -nowidelut`; nextpnr-ecp5 0.11.1, `--placer static`,
router1, the frozen constraint file and `scripts/image_floorplan.py`, which
fixes the classifier's 64 multipliers on DSP rows 34 and 58). No allow-fail
option was passed. The hold, crossing and I/O budget checks ran on seed 1
(`make -f mk/hold.mk hold-check crossing-check` and `make -f mk/iobudget.mk
io-budget` with the route given by `HOLD_ROUTED` and `IOBUDGET_ROUTED`).

![placement of seed 1](pnr-image-2.png)

Colours as in the first record: core control red, classifier green, camera A
yellow, camera B blue, host path orange, line store purple, cutters cyan and
magenta.

## What changed since the first route

The first route had left the core clock with no route at all. nextpnr gives
each clock it promotes the lowest free global, and only globals 0 to 7 reach a
block RAM clock. Both ref60 outputs, the forwarded SRAM clock and RXC took
globals 0 to 3, the core clock came ninth and was skipped without a message,
and its Fmax of 89.5 MHz was an estimate. This route gave those four clocks
instantiated DCCAs, and `pnr_report.py` now fails a run in which any DCCA's net
has no route. The core resets are also replicated per unit (`reset_fanout`), and
the crossing FIFO gates its handshakes with a local register.

## Result

| Clock | Required (MHz) | First route, seed 1 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| cam_a | 60 | 73.56 | 74.37 | 70.61 | 69.26 |
| cam_b | 60 | 73.02 | 70.66 | 76.63 | 75.04 |
| sram | 150 | 117.22 | 122.00 | 122.35 | 122.10 |
| core | 120 | 89.45, unrouted | 95.79 | 97.42 | 99.37 |
| host | 125 | 111.20 | 155.71 | 134.43 | 154.92 |
| rx | 125 | 211.10 | 175.96 | 197.01 | 190.59 |

All three seeds finished routing, in 46, 54 and 70 minutes of router1. Seed 1
used 55,064 TRELLIS_COMB (66%), 47,870 TRELLIS_FF, 172 of 208 DP16KD and 86 of
156 multipliers. By unit, seed 1 differs from the first record by under 1%
except for the host path, which has 4,414 LUT cells and 10 EBR against 3,838 and
8 (the host registers and stream headers were still being written then).

```
Info:     routing clock net $glbnet$core_clock using global 4
Info:     routing clock net rx_clock using global 5
Info:     routing clock net board.sram_clock_out using global 6
Info:     routing clock net cam_b_ref60 using global 7
pnr_report: FAIL global clock net of board.cam_a_pll.ref60_buffer has no route
```

The core clock is routed now, but camera A's ref60 took its place. The receiver
samples ref60 as data, so ref60 also needs one of globals 0 to 7, and the four
explicit DCCAs were routed after the five promoted clocks, with RXC and the SRAM
clock taking globals 5 and 6 first. Commit 48b9fb3 leaves ref60 to nextpnr's own
promotion, so that seven promoted clocks take globals 0 to 6 ahead of the two
DCCAs.

## Critical paths and causes

- core, 10.44 ns on seed 1: the line trigger compared its phase with the
  clamped period minus one, two chained 32-bit carry chains, and then loaded the
  trigger time. Commit 713fc8a registers the clamped last phase.
- core, 10.27 ns on seed 2: from the record FIFO's LUT RAM through pairing's
  newer-line test, 21 logic cells. The core control rework of 713fc8a splits
  that test and hands jobs over from a register (172 to 177 MHz out of context).
- sram, 8.17 to 8.20 ns: from the register bridge's request through the DQ
  delay-control decode and 2.7 ns of routing to the output registers beside
  the pins, and through the controller's register read multiplexer. Commit
  f92692b registers the delay controls twice. The read multiplexer is not yet
  changed.
- cam_a, cam_b, 13.4 to 14.2 ns: from the labeler's EBR outputs (4.26 ns clock
  to output) across the pass logic, met with 13% to 28% margin.

## Checks on seed 1

Hold: 113,133 path ends on seven clocks, no negative slack, worst +0.349 ns on
every clock. Camera A's ref60 was not checked because it has no route, and
eight start-up inputs of the camera PLLs (STOP, RST, ALIGNWD, PHASESTEP,
PHASEDIR) have no hold arc in the database and are listed as unchecked.

```
hold_check: PASS $glbnet$core_clock: 57993 path ends, worst hold slack +0.349 ns
hold_check: FAIL clock net cam_a_ref60 has no route at all, so none of its 8 loads is connected.
```

Crossings: 65 of 70 rows met their bounds and 5 were unlisted. Commit dacc648
fixes two of the causes. The camera PLL's locked output and the divider reset
were decodes of the start-up count, which can glitch, and they fed the lane
resets and the core's lock sampler. The host's camera reset requests entered a
core-clocked register without a synchronizer. The remaining unlisted path, from
the start-up register on ref60 to the lane resets, is released while the edge
clock is stopped and is not yet described to the check.

I/O budget: RGMII receive delay and skew, RGMII transmit skew and both valve
link skews pass. The ref60 offset could not run, because camera A's ref60 has no
route.
