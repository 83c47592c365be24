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
| `doc/io_budget.rst` | timing budgets of the external interfaces |
| `doc/design_review.rst` | the review of the plan, each finding with its fix and test |
| `doc/verification.rst` | the board models, testbenches and what they cover |
| `runs/` | run records of out-of-context and full place and route |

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
| `make model` | the Murphi models of the host protocol and the line store, and their planted bugs |
| `make -f mk/flow.mk pnr-seeds` | synthesis of the whole image and place and route on seeds 1 to 4 |
| `make -f mk/flow.mk pnr-seed-N`, `pnr-heap-N` | one seed with the static or the heap placer |
| `make -f mk/flow.mk pnr` | the seeds, the bitstream, the hold, crossing and I/O budget checks of seed 1, failing unless seed 1 and one other meet timing |
| `make -f mk/hold.mk hold-check crossing-check HOLD_ROUTED=...` | hold slack and per-crossing bounds of a routed design |
| `make -f mk/iobudget.mk io-budget IOBUDGET_ROUTED=...` | the I/O budget checks against a routed design |
| `make -f mk/top.mk top-sim`, `top-sim-full`, `top-icarus` | every short top-level case, the long scenes and load runs, the four-state power-up |
| `make labeler-ooc`, `camera-ooc`, `sram-ooc`, `classifier-ooc`, `corectl-ooc`, `host-ooc`, `patch-ooc` | out-of-context timing of each unit |
| `python3 scripts/gen_expected.py --full` | the model's full-length load scenes |

`build/` is where every target writes. It can be a symbolic link to a cache
folder. Stages of the flow rerun when the content of their inputs changes.


## Status

Figures name the commit and make target that produced them. The whole main path
runs from camera pins to valve pins under the top-level testbench, and every
compared output of the CI cases equals the model's. The image is placed and
routed at full size, and it does not yet meet the core and sram clocks.

### Met

| What | Figure | Run |
|---|---|---|
| Whole main path against the model at the real pins (centroids, angles, patch bytes through the patch stream, class scores, valve commands, result records) | 7 CI cases pass: tall_256, long_diagonal, patch_export, edges, parallel_diagonals, straddle_1024, smoke | `make -f mk/top.mk top-ci`, 473df34 |
| The other short top-level cases (mixed scene, tall objects, cable pull, domain resets, absent camera, host protocol, skewed pair, round, bean) | 9 of 9 pass | `make -f mk/top.mk top-sim`, 0f40d07 |
| No unknown control output after reset in a four-state run | pass, a planted unknown is caught | `make -f mk/top.mk top-icarus`, 0f40d07 |
| Pin plan frozen and checked against the device database and the pin table | 15 checks pass, 23 planted bad cases fail | `make pins-check pins-test`, 2f28600 |
| Whole image synthesizes and packs with the frozen constraints | 15 pin and packing checks pass | `make pack-check`, 473df34 |
| Network within 1.2 million MACs | 1,052,672 MACs | `make model-test`, bc6d4d0 |
| Reference model against tests written from the specification | 207 passed | `make model-test`, 713fc8a |
| Host protocol and line store model-checked | 499,652 and 4,998,241 states, 11 planted rules fail | `make model`, ae0d7f6 |
| Camera-domain chain out of context, target 80 MHz | 98.7 to 104.4 MHz, 3 seeds | `make camera-ooc`, 69a06a6 |
| Labeler out of context, target 80 MHz | 80.4 to 84.2 MHz, 3 seeds | `make labeler-ooc`, 321798c |
| Cutter out of context, target 160 MHz | 164.2 to 182.1 MHz, 3 seeds | `make sram-ooc`, 1bcad39 |
| Classifier out of context, target 160 MHz | 164.0 to 173.9 MHz with DSP sites pinned | `make classifier-ooc`, 37c6e35 |
| Core control out of context, target 160 MHz | 171.8 to 176.6 MHz, 3 seeds, 16 EBR | `make corectl-ooc`, 713fc8a |
| Patch export out of context, target 160 MHz | 186.9 and 190.0 MHz, 2 seeds | `make -f mk/patch.mk patch-ooc`, 0c376b2 |
| Host path out of context, target 166 MHz | 169.0 to 179.2 MHz, 3 seeds | `make host-ooc`, d316aac |
| Crossing primitives under resets of either side | 8 testbenches pass, 12 planted faults fail | `make lib-sim`, 1bcad39 |
| Classifier against the model, cycles a job within 18,000 | 47 passed, 17,307 cycles | `make classifier-sim`, 0c376b2 |
| Patch export against its format and rules | 109 passed, 2 planted copies fail | `make patch-sim`, 0c376b2 |
| Core control against the model (pairing, admission, valve frames, results, causes, lost objects) | 215 and 73 checks, 0 failed, 2 must-fail runs fail | `make corectl-sim`, 7e59e45 |
| Host path smoke test | 168 passed | `make host-sim`, 637cbf6 |
| Host and cameras in the whole image | host 153.9 and 157.4 MHz against 125, cameras 73.2 to 78.5 against 60, rx 189.5 and 197.2 against 125 (third route, seeds 2 and 3); host 134.4 to 155.7, cameras 69.3 to 76.6 on 3 seeds of the second | `runs/pnr-image-3.md`, f92692b; `runs/pnr-image-2.md`, 04df522 |
| Every global clock routed | 9 of 9 | `runs/pnr-image-3.md`, f92692b |
| Hold of the whole image | no negative slack on 116,705 path ends of all 8 register clocks, worst +0.349 ns | `make -f mk/hold.mk hold-check`, route of f92692b seed 2 |
| I/O budget of the RGMII and valve links | receive delay and skew, transmit skew, both valve skews pass | `make -f mk/iobudget.mk io-budget`, route of f92692b seed 2 |
| Planted faults caught | 4 of 4 active rows | `make faults`, 473df34 |
| CI on a clean clone | passes in 25 min 59 s with place and route running beside it | `.ci/run`, 473df34 |

### Open

- The whole image misses two clocks. On the third route (`runs/pnr-image-3.md`,
  f92692b, seeds 2 and 3) core reaches 106.0 and 89.2 MHz against 120 and sram
  128.8 and 127.3 against 150, while both cameras (73.2 to 78.5 against 60),
  host (153.9 and 157.4 against 125) and rx (189.5 and 197.2) meet theirs. Seed
  1 did not finish routing. The fixes for its two worst paths (the result
  stream's register slice, ce13f39, and the SRAM register request, 0a32e0f) are
  not routed.
- The hue histogram is not yet added to the object records.
- Release items not yet run: line coverage of the testbench, the smoke test on
  the synthesized netlist, full-length Verilator runs at the rated and burst
  loads (`top-sim-full` has not run), the lost-clock test at the data-sheet PLL
  lock time, and a committed seed with one other seed meeting every clock.

### Known issues

- The core clock reached 95.8 to 99.4 MHz against 120 and the sram clock 122.0
  to 122.4 against 150 on the second route (`runs/pnr-image-2.md`). Their worst
  paths there (the line trigger's chained compares, pairing's newer-line test,
  the SRAM register and delay-control paths) are changed in 713fc8a, f92692b and
  0a32e0f. On the third route the worst paths are the result FIFO's ready
  crossing the die into the result writer (core, 9.43 ns) and the SRAM
  controller's nine-level register read multiplexer (sram, 7.77 ns).
- The line store reaches 194.4 to 196.5 MHz out of context against its 200 MHz
  target (`make sram-ooc`, 1bcad39). Every path over 5 ns starts at a block RAM
  output, because the DP16KD output register is not used and nextpnr gives the
  RAM 4.26 ns from clock to output. With the register set in a timing-only
  netlist the unit reaches 211 to 215 MHz. A platform block RAM wrapper with the
  output register, and a cycle more of read latency in its users, would remove
  this miss and is not written.
- The ref60 word-boundary offset misses its 0.149 ns bound by 1.37 and 1.34 ns
  on the third route, where the check advises 51 phase steps for both cameras.
  The two phase parameters are still 0, because the same parameter also moves
  ref60 in the simulation model, which has no route delay.
- The crossing check lists the start-up register on ref60 that releases the
  lane resets as a crossing without a synchronizer. The release happens while
  the edge clock is stopped, which the check does not know, so crossing-check
  fails on it.
- The heap placer stopped on the first attempt (8af17b4) because it found no
  legal site for a reset synchronizer register of camera B after 10,000 tries,
  so every route uses the static placer.
- The core control uses 12,009 TRELLIS_COMB cells and 16 EBR out of context
  (`make corectl-ooc`, 713fc8a) against the plan's 3,500 LUTs and 6 RAMs, mostly
  for the record store that keeps both views' records until the result is sent. The labeler uses 28 EBR and about
  6,800 LUT cells per view against 8 and 5,500, and the line store 23 EBR
  against 6, because its two write queues must absorb the 2,187 words that
  arrive during a full-rate cut. The image uses 172 of 208 EBR.
- The core control's tests do not cover a full job queue, a full default
  command queue, a full record store or a view lagging more than 32 lines. The
  lost-object count is tested at a quiet point and at the end of runs only, and a
  frame cut short by a core reset counts as begun.
- The projection now starts from T(n + 3), because the LINE_DONE marker of line
  n reaches the core about 103 us after T(n). That holds while the camera starts
  its readout within about 11 us of ExSync at 25 kHz and within about 6 us at
  the shortest trigger period. The camera model starts after 1 us.
- The cut bound of 7,200 core cycles holds only when cuts start at least 7,560
  cycles apart. A cut that follows another at once takes up to about 14,600 - d
  cycles (12,702 in the line store smoke test), which the job bound covers by
  A - d. The smoke test checks A - d, not the controller's own 14,600 - d figure.
- The patch export has one record store. A long host stall skips jobs, which
  are counted in SKIPPED, and the job number is taken from the cut number that
  the job sequencer still holds at the classifier's start.
- The labeler misses its two smoke scenarios where 1,024 objects end on one line
  and 1,024 new objects start four lines later. Waiting records and new objects
  then exceed the 1,024 table entries, and some new objects are not tracked
  (`make labeler-sim`). The OVERFLOW path has no test against an expectation.
- A camera that drives FVAL equal to LVAL can make the word-boundary search lock
  one bit early.
- The Camera Link serial bit order (bit 6 first, clock pattern 1100011) and the
  IDDR71B output order are taken from memory of the data sheets and have not been
  read from them. The receiver and both camera models share that reading.
- Every SRAM, PHY, valve-board and ECP5 I/O timing figure in the budgets is
  assumed. The SRAM read capture margin is 0.30 and 0.47 ns at those figures,
  and the top-level testbench runs the SRAM at one typical board delay only.
- The top-level testbench loads the host path's PHY reset counter by name,
  because the top level has no parameter for it, so the 16.8 ms PHY reset is not
  simulated. Its network never loses, repeats or reorders datagrams, and the
  fault counters of loss and reset cases are not compared.
- The top-level CI cases take about 9 minutes after a Verilator build of 5 to 7,
  so CI takes longer than its 20-minute aim (26 minutes at 473df34 on a loaded
  machine, 12 minutes at dacc648 before the top-level cases joined).
- A register write caught by a domain reset is answered with an error and may
  still have taken effect, so the host must read it back.
- The host protocol model proves the replay rule for one host restart per
  datagram lifetime. Two restarts within one lifetime can execute a command
  twice, and the host tool waits one second after starting to avoid it.
- The models leave out what their sections state: the host model has two
  datagrams each way and two commands per session, the line store model one view
  and lines 0 to 3.
- Hold figures use nextpnr's 50 ps a global pip for clock skew, and the camera
  PLLs' start-up inputs have no hold arc in the database, so they are listed as
  unchecked.
- Planted fault F002 is recorded as equivalent under the labeler's input
  contract, and F004 does not build.
