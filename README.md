# balasore-sort vision board image

This is the production FPGA image of the optical-sorter vision board. One
LFE5U-85F-8BG381 receives two Camera Link base line-scan cameras, measures every
object, cuts a rotation-normalized patch of it from each view out of a line store
in an external 2Mx36 SRAM, classifies the pair on an 8x8 int8 systolic array and
commands two valve boards over LVDS. A host configures the board over RGMII.

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, arithmetic, rules and sizes of every unit |
| `doc/interface.rst` | top-level ports, the board address map and shared-resource outcomes |
| `doc/pinout.rst` | the frozen pin, bank and clock plan |
| `doc/spec/clocks_resets.rst` | the clock and reset plan, each domain's reset outcome and the crossings |
| `doc/floorplan.rst` | the placement constraints and the reason for each |
| `doc/io_budget.rst` | timing budgets of the external interfaces, assumed figures marked |
| `doc/design_review.rst` | the reviews of the plan, of the receiver's lane training and of the crossing resets, each finding with its fix and test |
| `doc/verification.rst` | the board models, testbenches and what they cover |
| `runs/` | run records of out-of-context and full place and route and of the load runs |

## Test command

    make test

`.ci/run` calls this after installing the Debian packages it needs. It needs
Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog and
Python 3 with NumPy and pytest. The checks run side by side, then the planted
faults of `tests/faults/faults.tsv` run one by one, and each must make its check
fail.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make release` | every release stage from a clean checkout and an empty build folder: CI, every top-level case, the load runs, the four-state run, coverage, the netlist smoke test, and place and route of four seeds with their checks and the bitstream; the record goes to `build/release/release.md` |
| `make model` | the Murphi models of the host protocol and the line store, and their planted bugs |
| `make -f mk/flow.mk pnr-seeds` | synthesis of the whole image and place and route on the committed seed 6 and seeds 3, 5 and 7, each seed's ref60 phase set after routing |
| `make -f mk/flow.mk pnr-seed-N`, `pnr-heap-N` | one seed with the static or the heap placer (`FLOW_ROUTER=router2` for the other router) |
| `make -f mk/flow.mk pnr` | the seeds, the bitstream, the hold, crossing and I/O budget checks of seed 6, failing unless seed 6 and one other meet timing |
| `make -f mk/hold.mk hold-check crossing-check HOLD_ROUTED=...` | hold slack and per-crossing bounds of a routed design |
| `make -f mk/hold.mk setup-paths SETUP_ROUTED=...` | the 20 worst setup endpoints of every clock of a routed design |
| `make -f mk/iobudget.mk io-budget IOBUDGET_ROUTED=...`, `ref60-phase-test` | the I/O budget checks against a routed design, and the ref60 phase setting with its must-fail inputs |
| `make -f mk/top.mk top-sim`, `top-sim-full`, `top-icarus` | every short top-level case, the load runs, lost clocks and long scenes, the four-state run |
| `make coverage`, `make netlist-smoke` | line coverage of the RTL over the testbenches, the smoke case on the synthesized netlist |
| `make labeler-ooc`, `camera-ooc`, `sram-ooc`, `classifier-ooc`, `corectl-ooc`, `host-ooc`, `patch-ooc` | out-of-context timing of each unit |
| `python3 scripts/gen_expected.py --full` | the model's full-length load scenes |

`build/` is where every target writes. It can be a symbolic link to a cache
folder. Stages of the flow rerun when the content of their inputs changes.

## Status

Figures name the commit and make target that produced them. The image RTL is
that of 2cf720b, which the twelfth route placed and routed; later commits
change testbenches, scripts, documents and run records. The whole main path
runs from camera pins to valve pins under the top-level testbench against the
reference model, through lost clocks, domain resets in mid-traffic, a lossy
network and full-length loads, and the smoke case runs on the synthesized
netlist. The image is placed and routed at full size: on the twelfth route
seeds 3, 5, 6 and 7 meet every clock, with hold, every crossing and every I/O budget
met on each, and `make -f mk/flow.mk pnr` passes with the committed seed
6. Every side of every crossing primitive takes both its own and the other
side's reset through copies at its own clock, and every unit of the camera,
sram, core and rx domains takes its domain reset through a register at its
clock, so no register behind a domain reset
and no port of a crossing changes between clock edges, which checks bound into
every primitive confirm in every top-level case. Release 1.0 has not been made,
because the listed miss domain_resets would fail `make release`.

### Met

| What | Figure | Run |
|---|---|---|
| Whole main path against the model at the real pins (centroids, angles, patch bytes through the patch stream, class scores, valve commands, result records) | 7 CI cases pass: tall_256, long_diagonal, patch_export, edges, parallel_diagonals, straddle_1024, smoke | `make test` (`.ci/run`) on a clean clone of c9b83e3 |
| Full-length loads, 3,100 lines each (the 760-slot ring wraps four times) | rated: 419 objects, burst (four 10 ms bursts at 1.5 times): 476; 0 LATE, worst decision latency 1.338 and 1.378 ms (limit 4 ms), longest SRAM read wait 2.233 us (limit 2 ms), classifier busy 49.1% and 56.0%, longest classification 17,308 cycles (limit 18,000), every output equal to the model | `make -f mk/top.mk top-sim-full`, 2cf720b (also dd5747c and 9203b7b, `runs/top-load.md`) |
| Clump limit and one over | clump_23: 23 classified; clump_24: exactly one LATE, nothing dropped; comb and staircase pass | same run |
| Lost clock and pulled cable at a 15 ms PLL lock time (assumed data-sheet figure) | relock 531.9 lines (camera A clock stop and cable pull), 525.9 lines (camera B clock stop and cable pull) and 526.5 lines (camera B absent at power-up) after the return, against 1,000; the other view classifying and the host answered throughout | same run |
| Every short top-level case together, with the crossing port assertions, edge checks and reset length checks bound into every crossing primitive | 32 of 33 pass, view_lag among them, no assertion, edge or length check fired; domain_resets fails (see Open) | `make -f mk/top.mk top-sim`, ca3131d |
| Each domain reset alone in mid-traffic against the model's reset outcomes (objects in flight, ABORTED and LINE_STORE, LOST_OBJECTS, line writer DROPPED and ABORTED, labeler and host counters) | reset_cam_a, reset_cam_b, reset_sram (during a cut), reset_core (during a classification), reset_core_cut, reset_rx, rxc_stop, straddle_1024 pass; reset_cam_b failed on 956dd66, whose line writer took the camera reset an edge after its input queue | same run |
| A view more than 32 lines behind | view_lag: CLASSIFIED 2, VIEW_LOST 1, UNPAIRED 1, equal to the model | same run |
| Host link under faults | network_faults and network_heavy: up to 25 datagrams lost, 17 repeated, 22 delayed and 7 corrupted a direction, one and two host restarts, FRAMES_GOOD, FRAMES_BAD, FRAMES_SENT and COMMANDS_DROPPED equal to the network's counts | same run |
| Camera serial bridge both ways on both cameras | camera_serial passes | same |
| SRAM at the budget's board delay corners (3.3 and 6.2 ns) | smoke, straddle_1024 and patch_export pass at both; a planted 7.0 ns fails | same |
| First-cycle access after each reset at every crossing port, ports dropped by the third edge of either reset, and no word taken in that lag delivered | 12 port tests, 4,597 checks, with the edge and reset length checks bound; 9 planted faults stop on their assertions | `make crossing-ports-sim`, ca3131d |
| Every crossing primitive under either side's reset at any phase of its clock | 120 of 120 tests (FIFO, held register and pulse, 31 phases, 4 clock pairs both ways, late-sampled bits); the primitives of b0f700c, whose sides were cleared at once by their own resets, fail 96 of 120 | `make lib-sim`, ca3131d |
| A FIFO write that meets its own side's reset at any phase (review row X2) | 4 of 4 clock pairs at depths 16 and 32, reset from 1 ps to 2 ns before a write edge and across the period, against a bound storage model; the FIFO of b0f700c writes 95 to 111 times off its pointer and 9 to 24 times over an unread word in each pair | `make lib-sim` (`fifo_write_reset_tb`), ca3131d |
| A held write taken just before a second quick source reset (review row X3) | delivered in 8 of 8 cases of `toggle_tb` (72 of 72 tests); the held register of b0f700c loses it in all eight | `make lib-sim`, ca3131d |
| Register bridge under a domain reset at any phase of its clock, and under a stopped and restarted clock | 9 tests at 20, 60 and 80 MHz and a short-reset run pass; only the addressed register can change; the bridge before b616be1 fails all nine; 2 planted faults fail | `make lib-sim`, ca3131d |
| Four-state run in Icarus, power-up and one reset of each domain | 14 of 14, no unknown control output, 7 planted unknowns caught | `make -f mk/top.mk top-icarus`, 2cf720b |
| Smoke case on the synthesized netlist | 29 checks pass (power-up, ARP, session, register reads, LINE frames) | `make netlist-smoke`, 2cf720b |
| Labeler worst case: 1,024 objects ending on one line and 1,024 new four lines later, comb and staircase at 2,048 pixels, OVERFLOW against the model | 24 of 24 scenarios pass (was 14 of 16) | `make labeler-sim`, 35b2450 |
| FVAL equal to LVAL | the receiver no longer locks one bit early; the case fails on the receiver of bc81765 | `make camera-sim`, bd9c52d |
| Line coverage of the RTL over the testbenches | 5,673 of 6,025 lines (94.16%, limit 90%), 113 uncovered blocks each with a reason (`runs/coverage.md`) | `make coverage` on 2cf720b (the target fails, because the listed miss domain_resets fails among its cases) |
| Pin plan frozen and checked against the device database and the pin table | 15 checks pass, 23 planted bad cases fail | `make pins-check pins-test`, 2f28600 |
| Whole image synthesizes and packs with the frozen constraints | 15 pin and packing checks pass | `make pack-check`, same run |
| Clock constraints and flow options against the specification | 17 checks pass; a halved clock and a dropped `-nowidelut` fail | `make flow-settings-check`, 9f3f7e1 |
| Network within 1.2 million MACs | 1,052,672 MACs | `make model-test`, bc6d4d0 |
| Reference model against tests written from the specification | 267 passed, with 20 view lag tests, 30 reset-event tests and 12 labeler overflow tests; 1 listed miss (see Open) | `make model-test`, 0af8b34 |
| Host protocol and line store model-checked | 499,652 and 4,998,241 states, 11 planted rules fail | `make model`, ae0d7f6 |
| Camera-domain chain out of context, target 80 MHz | 97.3 to 100.9 MHz, 3 seeds, with the lane training | `make camera-ooc`, bd9c52d |
| Labeler out of context, target 80 MHz | 83.5 to 90.5 MHz, 3 seeds, 45 EBR | `make labeler-ooc`, 463d7df |
| Cutter out of context, target 160 MHz | 173.6 to 175.6 MHz, 3 seeds | `make sram-ooc`, e13e8d1 |
| Classifier out of context, target 160 MHz | 168.6 and 171.3 MHz, 2 seeds, DSP sites pinned | `make classifier-ooc`, e13e8d1 |
| Core control out of context, target 160 MHz | 183.5 and 169.1 MHz, 2 seeds | `make corectl-ooc`, e13e8d1 |
| Patch export out of context, target 160 MHz | 186.9 and 190.0 MHz, 2 seeds | `make -f mk/patch.mk patch-ooc`, 0c376b2 |
| Host path out of context, target 166 MHz | 169.0 to 179.2 MHz, 3 seeds | `make host-ooc`, d316aac |
| Crossing primitives under resets of either side | 13 runs pass, 26 bad inputs and planted faults fail, a reset of five clocks of the slower side among them | `make lib-sim`, ca3131d |
| Classifier against the model, cycles a job within 18,000 | 47 passed, 17,308 cycles | `make classifier-sim`, a8032ad (CI) |
| Core control against the model, with full job, command and record queues, a view 33 lines behind and lost counts in mid-traffic | 24 runs pass, 5 must-fail runs fail | `make corectl-sim`, a8032ad (CI) |
| Host path, with MDC measured at the pins at +50 ppm against IEEE 802.3 clause 22 | 179 passed; a divisor of 50 fails | `make host-sim`, a8032ad (CI) |
| Every clock of the whole image | seeds 3, 5, 6 and 7: cameras 76.01 to 84.52 MHz against 60, sram 151.91 to 173.04 against 150, core 120.67 to 127.57 against 120, host 135.21 to 143.02 against 125, rx 186.08 to 227.95 against 125; seeds 1, 2, 4 and 8 miss core by up to 0.685 ns | `runs/pnr-image-12.md`, 2cf720b |
| Committed seed and one other meet timing, bitstream packed, checks of the committed seed | seeds 6, 3, 5 and 7 meet (seeds 1, 2, 4 and 8 miss core); hold, crossings and I/O budget of seed 6 pass | `make -f mk/flow.mk pnr` (committed seed 6 with seeds 3, 5 and 7), twelfth route |
| Every global clock routed | 9 of 9 | same |
| Hold of the whole image | no negative slack on 124,400 path ends of all 8 register clocks on seeds 3, 5, 6 and 7 | `make -f mk/hold.mk hold-check`, twelfth route (2cf720b) |
| Every clock crossing listed, synchronized and bounded in the routed delays | 80 of 80 groups met on each, the peer reset synchronizers and the register bridges' request, acknowledge and data among them, and the ref60 start-up release of the lane resets proved from the netlist | `make -f mk/hold.mk crossing-check`, twelfth route, seeds 3, 5, 6 and 7 |
| I/O budget of the Camera Link ref60 offset, RGMII, MDIO, SRAM and valve links | 11 of 11 checks pass on the phased designs | `make -f mk/iobudget.mk io-budget`, twelfth route, seeds 3, 5, 6 and 7 |
| ref60 word-boundary offset with the phase set after routing | every camera within 0.145 ns of its target on the eight seeds, against 0.149 ns; a setting two steps off and a hand-edited word refused | `scripts/ref60_phase.py` on the twelfth route; `make -f mk/iobudget.mk ref60-phase-test`, routes of bc81765 |
| Each camera's chain on its own half of the die | both regions hold on every placement | `runs/pnr-image-12.md` |
| Planted faults caught | 12 of 12 active rows, with rows in the host path, SRAM controller, cutter, core control, classifier, labeler and line writer, the pin constraints and the clock constraints | `make faults` in `.ci/run`, c9b83e3 |
| CI on a clean clone | passes in 13 min 48 s on a 15-core machine (12 min 52 s at a8032ad), 12 of 12 planted faults caught | `.ci/run`, c9b83e3 |

### Open

- Release 1.0 is not made. `make release` runs every stage from a clean
  checkout, including every top-level case, and has not been run, because the
  listed miss domain_resets would fail it. The stages it would run were run one
  by one on the image RTL (Met); `make -f mk/flow.mk pnr` passes on the
  twelfth route.
- Listed misses: the top-level case domain_resets fails, because its camera
  resets leave too few lines for the relock and the model is given no relock
  time, so eleven counters read 0 against the model, and the object's command
  and result are missing (14 errors on ca3131d: testbench 12, valves 1,
  results 1). The valve frame that its core reset cuts, which the testbench
  allows, is 3 bits long.
  The model test
  `test_view_without_a_marker_counts_as_lost` is a strict expected failure,
  because it was written from a sentence of the core control section that said
  a view without a marker since the core reset counts as lost at once, while
  the board and the model count it lost once 33 triggers have passed; the
  section now states the board's rule.
- The Camera Link receive budget misses by 0.020 ns at its worst (a trained
  lane whose training lines change only some bit boundaries, with the delay
  drift after training), against 0.189 ns before the lane training; it is met by
  0.330 ns when every boundary changes during training. With taps more than
  about 8% short, the rotation decision holds only up to 0.821 ns of static
  offset against the 0.98 ns that the budget assumes.
- The hue histogram is not yet added to the object records.

### Known issues

- The core clock is not closed with margin. On the twelfth route
  (`runs/pnr-image-12.md`) it misses on seeds 1, 2, 4 and 8 by up to 0.685 ns,
  on the job sequencer's class take into the classifier and patch export
  starts, the cutters' 9-level line comparisons, the core control's lost count
  and, on seed 8, a reset copy that synthesis merged with the register
  bridge's copy of the same net. Seeds 3, 5, 6 and 7 meet it, seed 3 by 0.046
  ns (`setup-paths`). The sram clock, which missed on four seeds of the eleventh
  route through the sram reset register placed beside the register bridge,
  meets on every seed since the bridge takes a copy of its own.
- The write queues' landing registers of the SRAM controller are placed beside
  their block RAMs, which can lie across the die from the head slots (sram
  misses of up to 0.453 ns on seeds 1 and 5 of the eleventh route, none on the
  twelfth).
- Routing time varies. On the eleventh and twelfth routes every seed
  finished, in 26 to 83 minutes of router1 on a 15-core machine (the twelfth
  beside the top-level runs),
  but on the sixth to ninth routes 8 of 24 seeds still had 9,628 to 76,149
  arcs to route after 42 to 80 minutes and were stopped. The netlist uses 74%
  of the LUTs and 201 of 208 block RAMs. The committed seed (6) and the three
  reported with it (3, 5 and 7) were chosen after the twelfth route.
- The ref60 offset moves by up to 0.75 ns between seeds, so the synthesized
  phase (51 steps, `mk/flow.mk`) is only the nominal; the flow sets each seed's
  phase after routing (`scripts/ref60_phase.py`). Hold and crossings are read
  from the route before the phase is set, which moves no cell or wire.
- The heap placer stopped on the first attempt (8af17b4) because it found no
  legal site for a reset synchronizer register of camera B after 10,000 tries,
  and with region boxes it found none for a carry cell, so every route uses the
  static placer. The cause has not been found.
- The lane training makes a camera lock about 88 lines after its clock starts
  when one sweep trains it and about 154 when two are needed. On the top-level
  testbench's constant background no lane can train (too few bit boundaries
  change), so both cameras lock untrained after about 5.2 ms and every case
  starts at line 160 instead of 33, which lengthens each top-level case.
- An untrained lock (STATUS bit 3, the UNTRAINED count) still releases its lines,
  and the objects on them are not given the default action; with TRAINING bit 1
  the receiver waits for a trained lock instead, with no bound on the time.
  Heavy pixel noise can hide a rarely changing bit boundary, and the delay cell's
  step edge and range ends are read from the project's own model, not a data
  sheet; the 25 ps tap and the 0.250 ns insertion delay are assumed.
- The labeler uses 45 EBR a view (28 before the record queue), the camera chain
  12, and the image 201 of 208. The labeler's copy step falling behind a pass has
  no case, an OVERFLOW record's box can cover objects tracked correctly, which
  pairing may then give the default, and one OVERFLOW record can stand for
  several objects.
- The core control uses about 12,000 TRELLIS_COMB cells and 16 EBR against the
  plan's 3,500 LUTs and 6 RAMs, mostly for the record store that keeps both
  views' records until the result is sent, and the line store 23 EBR against 6,
  because its two write queues must absorb the 2,187 words that arrive during a
  full-rate cut.
- The core control's store_full run accepts LATE in place of CLASSIFIED,
  because holding the result stream leaves jobs past their projected finish.
  Both queues of one link cannot be full at once (the router holds one decision
  at a time), so the two default queues and the classified queue are tested
  apart. A reset while a frame is on a link, and unit traffic after a core
  reset, are not tested. The model refuses a camera reset whose other view
  settles a record during the relock, and a core reset while results are on
  their way to the host, so neither is a top-level case, and TRUNCATED after a
  camera reset is never predicted.
- A host link slower than the result stream with full result and patch stores
  cannot be reached at the pins (a fixed 1 Gb/s PHY without flow control and
  bursts smaller than the 38-record store); the host path's smoke test covers
  full stores.
- The DQ input delay is not trained: it starts at 0 taps and moves only on a host
  write to DQ_DELAY, and the simulation model of the I/O cell ignores the tap
  count, so the SRAM corner cases ran at 0 taps.
- The longest cut in the load runs took 7,070 cycles, above the 7,000 (K - 200)
  that core control's proof assumes; no job was LATE. The cut bound of 7,200
  core cycles holds only when cuts start at least 7,560 cycles apart, and a cut
  that follows another at once takes up to about 14,600 - d cycles (12,702 in the
  line store smoke test); the smoke test checks A - d, not the controller's own
  14,600 - d figure.
- The projection starts from T(n + 3), because the LINE_DONE marker of line n
  reaches the core about 103 us after T(n). That holds while the camera starts
  its readout within about 11 us of ExSync at 25 kHz and within about 6 us at
  the shortest trigger period. The camera model starts after 1 us.
- The patch export has one record store. A long host stall skips jobs, which
  are counted in SKIPPED.
- The Camera Link serial bit order (bit 6 first, clock pattern 1100011) and the
  IDDR71B output order are taken from memory of the data sheets and have not been
  read from them, and so are the 15 ms PLL lock time and every SRAM, PHY,
  valve-board and ECP5 I/O timing figure in the budgets, which are marked
  assumed. The ECP5 data sheet and I/O documents are not among the project's
  reference documents.
- The top-level testbench sets the PHY reset count to 2,000 host clocks, so the
  16.8 ms PHY reset is not simulated. Its lossy network acts on command
  datagrams and responses only; ARP and stream datagrams pass untouched.
- CI took 13 min 48 s on a clean clone of c9b83e3 on an idle 15-core
  machine, 12 min 52 s at a8032ad with the coverage run and the full-length
  loads beside it, against 19 to 21 minutes at d04e209 and ba4c889 on a
  machine loaded more heavily. The top-level cases start at line 160 because of the lane
  training, which costs about two minutes of each case.
- A register write caught by a domain reset is answered with an error and may
  still have taken effect, so the host must read it back. Only the addressed
  register can change. A reset that asserts within the setup window of the
  edge that issues the write can leave the write strobe metastable, so that
  register can also be written in part.
- The host protocol model proves the replay rule for one host restart per
  datagram lifetime; two restarts within one lifetime can execute a command
  twice, and the host tool waits one second after starting to avoid it. The
  top-level network cases keep that rule with a wait scaled to their network's
  datagram lifetime.
- The models leave out what their sections state: the host model has two
  datagrams each way and two commands per session, the line store model one view
  and lines 0 to 3.
- Hold figures use nextpnr's 50 ps a global pip for clock skew, and the camera
  PLLs' start-up inputs have no hold arc in the database, so they are listed as
  unchecked. `setup-paths` is 0.22 ns optimistic on paths from I/O registers.
- `pf_reset_sync.sv` is in the platform file lists but nothing instantiates it.
- The crossing primitives take both resets through copies that sample them,
  so a reset shorter than about six clocks of the slower side can be missed
  by the other side, which would then keep a stale pointer. A check bound into
  every primitive holds every reset of the top-level cases to that bound, with
  the power-on reset exempt; no check covers the board's own reset sources
  beyond those cases. The order that keeps a cleared pointer or toggle from being used
  before the peer reset asserts rests on the peer reset's routed path being
  within one receiving clock, which the crossing check bounds, and on the
  cleared pointer leaving its register no earlier than the reset reaches it,
  which no check measures. The testbenches model a late sampled bit but not
  metastability that lasts into the next cycle.
- A camera's units and the rx MAC take their domain reset through one
  register at their clock, so they react one edge after the domain reset
  asserts. While the camera clock or RXC is stopped that register does not
  take the reset, and the units act on the first edge after the clock
  restarts before they enter reset. What they send across at that edge is
  discarded, because the other side is already held by the domain reset, but
  a counter that keeps its value across the reset (a line writer's WRITTEN or
  DROPPED) can count one event at it. Found by reasoning, not simulated.
- The camera PLL's start-up sequence raises STOP and the clock divider's reset
  from one asynchronous set on a lock loss; whether the divider can cut an sclk
  high phase short before STOP takes effect has not been checked against the
  ECP5 clocking documents, which are not among the project's reference documents.
- A core reset cuts a frame that is on the valve links, and the valve board
  model reports the stub (3 or 4 bits in domain_resets and straddle_1024),
  which the testbench allows once per core reset. Whether the valve boards
  discard such a stub has not been checked against the valve board interface.
- Planted fault F002 is recorded as equivalent under the labeler's input
  contract (F013 replaces it), and F004 does not build.
