# Full-length load runs of the top-level testbench

`make -f mk/top.mk top-sim-full` runs the six cases of group `full` in the
top-level testbench: the specification's Poisson load at rated load and with
10 ms bursts at 1.5 times that load, the clump limit and one over, and the comb
and staircase scenes. Every case drives the real pins of `balasore_top` with
both camera views, pairing, cutting, classification and both valve links
running, and compares every centroid, angle, patch byte, class score, valve
command and result record with the reference model. The run was made on the
RTL of bc81765 with the testbench, runner and cases of the commit that adds
this record, with Verilator 5.046 and GCC 12.4 as `make -f mk/top.mk
top-sim-full TOP_PARALLEL=2 TOP_JOBS=2 TOP_BUILD=<folder>`, two cases
at a time, on a machine that other jobs kept at a load average of 20 to 33 on
15 cores. Each simulation runs on one core.

## Sizing

The load scenes hold one second of product (25,000 lines). At the speed below
one of them would take about 7.7 hours, so each case runs the first 3,100
lines of its scene. The scene starts at line 33, so its lines run to 3,132 and
the line store's ring of 760 slots wraps at lines 760, 1,520, 2,280 and 3,040.
The burst case moves its bursts into those lines, four bursts of 250 lines (10
ms) at 5,250 objects a second from lines 600, 1,200, 1,800 and 2,400, with 14
ms of rated load between them. The generator draws the object end lines line
by line from the scene's seed, so the 419 objects of the rated case are the
first 419 of `load_rated`, as a comparison of the two generated scenes shows.

The speed was measured first on the CI cases of bc81765 (`make -f mk/top.mk
top-ci`, two at a time), and the runs were sized from it to finish within about
an hour and a half. They ran faster than that, because the machine was less
loaded by then.

| Case | Simulated | Wall | Speed |
|---|---|---|---|
| `tall_256`, CI case at bc81765 | 12.52 ms, 313 lines | 447 s | 0.70 lines/s |
| `long_diagonal`, CI case at bc81765 | 12.59 ms, 315 lines | 444 s | 0.71 lines/s |
| `load_rated` | 125.37 ms, 3,134 lines | 3,463 s | 0.91 lines/s |
| `load_burst` | 125.37 ms, 3,134 lines | 3,338 s | 0.94 lines/s |

## Results

All six cases passed. `top-sim-full` took 67 min 32 s, the Verilator build
included.

| Figure | `load_rated` | `load_burst` | Limit |
|---|---|---|---|
| Objects in the scene | 419 | 476 | |
| Jobs decided on every link of their mask, result records | 419, 419 | 476, 476 | one each |
| CLASSIFIED, LATE, every other cause | 419, 0, 0 | 476, 0, 0 | LATE 0 |
| Worst decision latency | 1.338 ms (job 57) | 1.378 ms (job 152) | 4 ms |
| Largest projected finish plus C in the model | 1.410 ms | 1.450 ms | |
| Longest SRAM read wait, request to return | 2.241 us | 2.241 us | 2 ms |
| Reads returned | 3,432,448 | 3,899,392 | |
| Classifier busy | 49.1% of 123.03 ms | 56.0% of 122.64 ms | |
| Longest classification | 17,307 cycles | 17,307 cycles | 18,000 |
| Longest cut, LONGEST_CYCLES of both cutters | 7,066 cycles | 7,066 cycles | 7,200 |
| Job queue, table A and table B peaks (PEAKS) | 3, 7, 6 | 4, 7, 7 | 31, 64, 64 |
| Records in the store at most (RECORD_PEAK) | 18 | 18 | 256 |
| Write queue peak of each view (SRAM PEAK) | 3,587 | 3,587 | 4,096 |
| Checks, errors | 29,811, 0 | 33,001, 0 | |

Every compared output equals the model's, and the counters that the board
reports (every cause, both link command counts, late results, the cutters'
and classifier's job counts, bad lines, records, noise, dropped and refused
SRAM lines and reads, dropped results, patches, frames and commands, lost
objects) equal the model's summary. The generator could not place one object
of the burst scene, so that scene holds 476 objects rather than 477. That is a
property of the scene and not of the board.

```
load_burst: 125370445063 ps tb_balasore: figures: 476 of 476 jobs decided, 476 result records
load_burst: 125370445063 ps tb_balasore: figures: worst decision latency 1.378 ms (job 152), limit 4.000 ms
load_burst: 125370445063 ps tb_balasore: figures: longest SRAM read wait 2.241 us over 3899392 reads, limit 2.000 ms
load_burst: 125370445063 ps tb_balasore: figures: classifier busy 56.0% of 122.644 ms, 476 jobs, longest 17307 cycles, limit 18000
PASS load_burst (3338 s, log .../top/load_burst/sim.log)
```

The read wait is short because the SRAM controller serves a waiting read first
until a write queue passes its watermark of 3,584 entries. Both write queues
reached that watermark (3,587 entries, 509 short of full), no line was dropped
(DROPPED_A and DROPPED_B 0), and no read waited longer than 2.3 us. The load
of the cuts is therefore taken up by the write queues rather than by the
reads.

The other four cases:

| Case | Jobs | Outcome | Worst latency | Longest read wait | Wall |
|---|---|---|---|---|---|
| `clump_23` | 23 | 23 CLASSIFIED | 3.853 ms (job 22) | 2.233 us | 284 s |
| `clump_24` | 24 | 23 CLASSIFIED, 1 LATE | 3.853 ms (job 22) | 2.233 us | 279 s |
| `comb` | 1 | CLASSIFIED | 0.680 ms | 0.300 us | 147 s |
| `staircase` | 2 | CLASSIFIED | 0.680 ms | 0.300 us | 236 s |

## Clump limit

At the default settings the clump limit is 23 objects ending on one line. Each
clump case states the outcome that the specification gives, and the runner
fails the case unless the model reproduces it before the board is compared
with the model: `clump_23` must give 23 objects, none left unplaced, 23 jobs,
23 CLASSIFIED and no LATE, and `clump_24` 24 objects, none unplaced, 24 jobs,
23 CLASSIFIED and exactly one LATE. On the board `clump_24` read LATE_COUNT 1,
CLASSIFIED_COUNT 23 and QUEUE_FULL_COUNT 0, and all 24 objects had their
command on each link of their mask and their result record, so the extra
object got a counted default and nothing was dropped. The last classified job
of either clump was decided 3.853 ms after its object's last line.

The same check was run with `clump_24` expected to give 24 CLASSIFIED and no
LATE, and the runner stopped the case with `the model gives CLASSIFIED 23, the
specification 24`.

## How the figures are taken

The testbench's `figures` step reports them after the counters. Decision
latency is the time from the trigger of the object's last line, 480,000 core
cycles before its deadline in the model's `jobs.hex`, to the first bit of its
command on the valve data pin, for every command of every job. The other
figures come from read-only monitors on the core's ports, sampled at the
falling edge of the core clock. A read's wait runs from its request handshake
at a cutter's port to the handshake of its returned word, in request order per
view, so it covers the request FIFO, the arbitration against the line writes,
the SRAM and the return FIFO. A classification runs from the classifier's start
pulse to its done pulse. The busy fraction is the time the classifier's busy
output is high over the time from the scene's first trigger to the last done.
The monitors drop their pending reads and starts on a reset of the cutter or
classifier and while the SRAM side reports an abort. The step fails unless
every job is decided once on each link of its mask and the latency, read wait
and classification stay within the limits that the runner gives it (4 ms, 2 ms
and 18,000 cycles). The `round` case with limits of 0.5 ms, 50 ns and 15,000
cycles failed on all three.

## SRAM board delay at the budget's corners

The SRAM model delays its read data at the FPGA pins by the board delay, the
FPGA's clock to output and both trace flights of the SRAM budget (Line store
and SRAM controller, I/O timing budget): 3.3 ns at its minimum (2.5 ns and two
0.4 ns flights), 4.75 ns typical and 6.2 ns at its maximum (5.0 ns and two
0.6 ns flights). A case sets it with `sram_board_delay_ps`, 4,750 by default.
Six short cases of group `short`, which `make -f mk/top.mk top-sim` runs, take
three CI cases to both corners. They were run on the same working tree by name
with `scripts/run_top.py --parallel 2` and the same binary:

| Case | Board delay | Result | Checks | Wall |
|---|---|---|---|---|
| `smoke_sram_fast` | 3.3 ns | pass | 29 | 7 s |
| `smoke_sram_slow` | 6.2 ns | pass | 29 | 7 s |
| `straddle_1024_sram_fast` | 3.3 ns | pass | 549 | 195 s |
| `straddle_1024_sram_slow` | 6.2 ns | pass | 549 | 162 s |
| `patch_export_sram_fast` | 3.3 ns | pass | 12,772 | 190 s |
| `patch_export_sram_slow` | 6.2 ns | pass | 12,772 | 185 s |

`patch_export` compares all 6,144 bytes of both patches, so every read word of
its two jobs is checked. The same case at 7.0 ns failed with DQ contention at
the SRAM model and 32 errors in its class scores and command. By the budget's
arithmetic, with the simulation model's ideal input register, capture edge 3
lies inside the read window for board delays from about 1.8 to 6.5 ns.

The design does not train the DQ input delay. It starts at `DQ_DELAY_TAPS`
(0), which only a host write to DQ_DELAY changes, and the simulation model of
`pf_sram_io` counts the taps without delaying the data. Every corner therefore
ran at 0 taps, as the `figures` step shows, and a tap setting other than 0 has
no effect in these runs. The smoke cases make no reads, so at the corners they
show only that the board powers up and writes lines.

## CI time of the top-level cases

The Verilator build of the testbench took most of the time before the first
case. Verilator puts the script process of `tb_balasore`, with every task that
it calls, into one coroutine of about 57,000 lines in one generated file. In
the build of bc81765 below, GCC took about 5.5 minutes over that file at -O2,
while the other files took about 2.3 minutes on the second compile job.
`scripts/run_top.py` now verilates first, compiles that file alone at -O1 (the
file holds initial processes only, which run rarely), and then builds the rest
at -O2 as before. The build is its own target, `top-build`, so that
under `make -j` it runs beside the self-tests. The cases, their length and
their order are unchanged. ccache was not used, because CI starts from an
empty build folder and the Debian package would only help a second run.

Both runs below used an empty build folder of their own and two cores, on the
same loaded machine.

| Step | bc81765 | Working tree on bc81765 |
|---|---|---|
| Command | `make -f mk/top.mk top-ci TOP_PARALLEL=2 TOP_JOBS=2` | `make -j2 -f mk/top.mk top-ci TOP_PARALLEL=2 TOP_JOBS=1` |
| Lint | 11 s | 7 s |
| Self-tests, two builds and 18 runs | 2 min 21 s | 2 min 7 s, beside the build |
| Verilator build of `tb_balasore` | 5 min 59 s, two compile jobs | 4 min 8 s, one compile job (verilation 10 s, script file 89 s, the rest 141 s) |
| Expected files of the seven cases | 20 s | 5 s |
| Seven cases, two at a time | 14 min 15 s | 12 min 33 s |
| Total | 22 min 53 s | 16 min 55 s |

With two compile jobs, as in `top-sim-full`, the new build took 2 min 24 s
(verilation and header 17 s, script file 70 s, the rest 57 s). The case times
differ only with the machine's load, because the cases did not change. The
longest two cases took 395 and 383 s, so with four cases at a time
(`TOP_PARALLEL`, 4 in the make file) the seven cases of CI take about as long
as `tall_256` alone.

Every other check of `checks` was then timed alone with `make TARGET` in the
same working tree and an empty build folder, two checks at a time. All passed.

| Check | Wall | Check | Wall |
|---|---|---|---|
| `lib-sim` | 638 s | `labeler-sim` | 21 s |
| `pack-check` | 462 s | `classifier-sim` | 19 s |
| `sram-sim` | 151 s | `hold-check-test` | 13 s |
| `corectl-sim` | 130 s | `platform-lint` | 7 s |
| `patch-sim` | 117 s | `pins-test` | 4 s |
| `host-sim` | 102 s | seven unit lints | 1 to 2 s each |
| `camera-sim` | 41 s | `pins-check` | 1 s |
| `model-test` | 27 s | `model-vectors` | under 1 s |
| `platform-sim` | 26 s | | |

`lib-sim` builds its testbenches one after another when make runs one job, and
they build side by side under `make -j6`. The top-level cases, `pack-check` and
`lib-sim` are the long checks, so `CHECKS` in the Makefile now starts them
first and lists the rest longest first. Together the checks other than `top-ci`
take about 30 minutes of one core, which six jobs share beside the top-level
cases. From these parts, `top-ci` under `make -j6` with four cases at a time
comes to about 3 minutes before the first case and 7 minutes of cases, against
about 9 and 7 at bc81765. That estimate is arithmetic, not a measured CI run.

## Not run

- `make test` as a whole, with its six jobs, and `make faults`. Only the parts
  above were timed.
- The whole one-second load scenes, which would take about 7.7 hours each.
- A board delay inside the budget combined with an input delay other than 0
  taps, because the simulation model of the delay cell adds no delay, and the
  SRAM's own assumed output figures (tCO, tDOH) at other values.
- The corner cases and the load runs in Icarus.

## Rerun on the lane-trained RTL

The whole group `full` was run again with `make -f mk/top.mk top-sim-full
TOP_PARALLEL=4 TOP_JOBS=2`, once on 7fcdaf7 and once on 9203b7b (the commit
of the eighth route), four cases at a time beside place and route. The cases
start at line 160, since the camera lane training makes both receivers lock
untrained about 5.2 ms after power-up on the testbench's constant background.
All eleven cases passed both times, with the same figures:

| Figure | `load_rated` | `load_burst` | Limit |
|---|---|---|---|
| Jobs decided on every link of their mask, result records | 419, 419 | 476, 476 | one each |
| CLASSIFIED, LATE | 419, 0 | 476, 0 | LATE 0 |
| Worst decision latency | 1.338 ms (job 57) | 1.378 ms (job 152) | 4 ms |
| Longest SRAM read wait | 2.233 us | 2.233 us | 2 ms |
| Classifier busy | 49.1% of 123.03 ms | 56.0% of 122.64 ms | |
| Longest classification | 17,308 cycles | 17,308 cycles | 18,000 |
| Longest cut, LONGEST_CYCLES of both cutters | 7,066 cycles | 7,066 cycles | 7,200 |
| Checks, errors | 30,065, 0 | 33,255, 0 | |
| Wall time on 9203b7b | 1,892 s | 1,839 s | |

The classification is one cycle longer than before because the classifier
registers its start (b616be1). clump_23 classifies 23 objects and clump_24
gives exactly one LATE with nothing dropped; comb and staircase pass. The
camera A clock stop and cable pull relock 531.9 lines after the clock returns,
the camera B ones 525.9 lines, and camera B absent at power-up locks 526.5
lines after it is plugged in, each against 1,000 lines at the assumed 15 ms
PLL lock time, with the other view classifying and the host answered
throughout.

```
load_burst: ... tb_balasore: figures: 476 of 476 jobs decided, 476 result records
load_burst: ... tb_balasore: figures: worst decision latency 1.378 ms (job 152), limit 4.000 ms
load_burst: ... tb_balasore: figures: longest SRAM read wait 2.233 us over 3899392 reads, limit 2.000 ms
load_burst: ... tb_balasore: figures: classifier busy 56.0% of 122.644 ms, 476 jobs, longest 17308 cycles, limit 18000
PASS load_burst (1839 s, log .../topfull8/load_burst/sim.log)
```

## Rerun with the peer reset synchronizers

The group `full` ran again on dd5747c, whose image RTL is that of the ninth
route (9b0f61c), with `make -f mk/top.mk top-sim-full TOP_PARALLEL=4
TOP_JOBS=2` (64 min 25 s, the Verilator build included), four cases at a time
beside the coverage run. The crossing port assertions and edge checks were
bound into every crossing primitive. All eleven cases passed with the figures
of the last rerun, except the longest cut:

| Figure | `load_rated` | `load_burst` | Limit |
|---|---|---|---|
| CLASSIFIED, LATE | 419, 0 | 476, 0 | LATE 0 |
| Worst decision latency | 1.338 ms (job 57) | 1.378 ms (job 152) | 4 ms |
| Longest SRAM read wait | 2.233 us | 2.233 us | 2 ms |
| Longest classification | 17,308 cycles | 17,308 cycles | 18,000 |
| Longest cut, LONGEST_CYCLES of cutters A and B | 7,067 and 7,070 cycles | 7,068 and 7,069 cycles | 7,200 |
| Checks, errors | 30,065, 0 | 33,255, 0 | |
| Wall time | 2,567 s | 2,543 s | |

The cut is up to four cycles longer, because the read requests and returns
cross through two more pointer registers each way. The relocks are 531.9,
525.9 and 526.5 lines as before.

## Rerun on the own-reset RTL

The group `full` ran again on 2cf720b, whose image RTL is that of the twelfth
route, with `make -f mk/top.mk top-sim-full` beside the route and the other
top-level runs. Every crossing side now takes its own reset through a copy at
its clock, and the camera units and the rx MAC take their domain reset through
a register. The port assertions and edge checks were bound into every crossing
primitive; the reset length check was added after this run (ca3131d) and was
not bound. All eleven cases passed with the figures of the last rerun:

| Figure | `load_rated` | `load_burst` | Limit |
|---|---|---|---|
| CLASSIFIED, LATE | 419, 0 | 476, 0 | LATE 0 |
| Worst decision latency | 1.338 ms (job 57) | 1.378 ms (job 152) | 4 ms |
| Longest SRAM read wait | 2.233 us | 2.233 us | 2 ms |
| Longest classification | 17,308 cycles | 17,308 cycles | 18,000 |
| Longest cut, LONGEST_CYCLES of cutters A and B | 7,067 and 7,070 cycles | 7,068 and 7,069 cycles | 7,200 |
| Checks, errors | 30,065, 0 | 33,255, 0 | |
| Wall time | 2,091 s | 2,029 s | |

The relocks are 531.9, 525.9 and 526.5 lines as before, clump_23 classifies 23
objects and clump_24 gives exactly one LATE.
