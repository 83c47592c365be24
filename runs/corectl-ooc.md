# Core control, out-of-context timing

The core control unit (`core_control` with pairing, admission, the job
sequencer, the record store, the result router and writer and both valve links)
was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`)
and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8 --out-of-context --freq 160 --placer static`), three seeds side by
side. The command is `make corectl-ooc`. It first feeds `check_ooc.py` the
synthesis log, which has no routing and must be rejected, and then fails unless
every seed reaches 160 MHz. The target is 160 MHz for the 120 MHz core clock.

## Result

The target is met on every seed, with at least 11 MHz to spare.

| Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|---|---|---|---|
| before, 17888a6 | 147.06 | 144.65 | 134.28 | 6,926 | 1,439 | 9,849 | 11,878 | 26 |
| after, working tree | 172.06 | 171.82 | 176.58 | 6,725 | 1,580 | 10,549 | 12,009 | 16 |

Both rows come from `make corectl-ooc`. Figures are the routed maximum
frequency in MHz, and no multiplier is used. The worst paths that remain have
three or four LUT levels and are mostly routing across the unit, such as the
router's idle state reaching admission's default handshake on seed 1. Just
below them are the block RAM outputs into the registers beside them, whose
clock-to-output alone is 4.26 ns in nextpnr's model.

```
Info:   clk-to-q  0.40  0.40 Source router.state_TRELLIS_FF_Q.Q
Info:    routing  1.97  5.02 Net admitted_queue.room_LUT4_B_Z[2] (27,39) -> (58,43)
Info:      setup  0.00  5.81 Source admission.state_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 4.70 ns routing
Info: Max frequency for clock 'clock': 172.06 MHz (PASS at 160.00 MHz)
```

The 16 block RAMs are the record store (7), the pending tables of both views
(4), the trigger time table, the handle free list, the result queue and the two
default command queues. The unit table of the Requirements estimates 3,500
LUTs and 6 RAMs for view pairing, the deadline scheduler and the valve links,
so the unit still takes about twice the LUTs and well over twice the RAMs. The
LUTs go mostly to the scan pipeline and its key compare, the admitted job queue
in distributed RAM (32 jobs of 302 bits) and the wide job and decision
registers.

## Causes and fixes

nextpnr prints only the worst path of each run. To see all of them at once,
the routed delay of every connection was read back after routing and every
endpoint was ranked with nextpnr's cell delays, which matched its own worst
figure within about 0.1 ns. In the 17888a6 netlist 473 endpoints were above 5.9 ns
on seed 1. They were not few long paths but many short ones of four to six
levels, each level about 1 ns of which two thirds is routing, so the fix was
to take levels out of every such path rather than to place the unit better.
The causes fell into six groups.

A handshake fed a fill counter. The formed queue counted its words with
`stored + push - pop`, and `push` came from pairing's state through the
combinational job it formed, which was the worst path on seeds 1 and 3
(1.85 ns logic, 4.95 ns routing). The result queue's came from the writer's
word count and the free lists' from a compare of their fresh counters. Pairing
now hands jobs over from a register, the writer takes every entry in its pass
state so its ready is a flop and the output handshake, each FIFO steps its fill
levels from `count + 1` and `count - 1` formed off the flops, so that the
handshakes only select and enable, and the fresh counters are tested by their
top bit.

Serial comparisons ended in a zero test. `time_after` and `line_after` are a
carry chain and then three LUT levels for the nonzero test, and they fed
enables: admission's LATE (seed 2, 2.43 ns logic and 4.48 ns routing), the
step and start conditions of the step engine, the overdue flags of the
sequencer and the intake's newer-line test. Where the operands are always
within half the range of each other, the sign of the difference alone now
decides, which is exact there. Elsewhere the test is split over two stages.

Synthesis rebuilt the 116-bit key compare from LUTs. Written as `a < b` and
`b < a`, the two were merged into one subtraction and the equality became a
tree of five LUT levels, and `a + ~b + 1` became two chains in series (run 18).
Each of three 39-bit parts now gives `a >= b` and `a > b` as two single carry
chains, the carry in entering through a bit below the operands, and the parts
are joined in the cycle that updates the stream.

Wide registers were loaded through several levels of state decode: the
sequencer's decision, cut and class jobs, the router's action lookup and the
framer's byte actions. Each of these decisions is now judged a cycle ahead into
flops. The framer's actions are pulses in the bit step's own cycle.

Wide multiplexers sat on the path: the writer's 15-way word select, the
64-way valid bit of the scanned slot, the decode of a slot number into the
valid bits and the router's eight-way word select. The writer shifts its words
out, the valid bits of a scan are copied at its first slot into a shift
register, slot numbers are kept also as one-hot bits, and the router selects
by a one-hot position.

Block RAM outputs went to registers up to 2 ns away. The pending tables and
the trigger times now land in a register of their own beside the RAM.

The record store had 512 records of 468 bits in 13 block RAMs. It now keeps
256 records in 7, each record in two rows written in the two cycles after its
handle is taken, which the four cycles between takes allow. The specification's
worst case needs 224 records. Both views' pending tables share one RAM, 4
block RAMs instead of 8. The added stages cost about 700 flip-flops and the
carry chains of the key compare about 140 CCU2C, so the LUT count is about the
same as before.

The changes add latency within the specification. A scan takes 83 cycles
instead of 80, the intake takes an object record at most every four cycles, a
job's admission and row reads after the trigger of its line `n + 2` take 37
of the 200 cycles reserved for them, and decisions reach the links two or
three cycles later. Every smoke run still matches the model bit for bit.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | first version | 94.47 | | |
| 2 | intake held in a register, key compare in two streams, fabric register behind block RAM FIFOs, registered sequencer decision | 106.27 | | |
| 3 | registered FIFO fill counts and room flags, admission split into one carry chain a stage | 99.90 | | |
| 4 | pairing placed alone until it met 160 MHz: product in fabric, registered step and start conditions, line compares before the channel choice | 129.22 | 131.70 | 131.93 |
| 5 | one incrementer per cause counter, wide registers loaded while empty, entries freed a cycle after their job | 129.42 | 138.62 | 130.48 |
| 6 | FIFO room from the next fill level, sequencer input register | 115.21 | 119.22 | 123.53 |
| 7 | FIFO room from the fill level a cycle old, valve framer judging a cycle ahead | 131.35 | 143.88 | 144.34 |
| 8 | local copies of the configuration, registered admission wait, framer cases made exclusive | 141.56 | 131.63 | 146.65 |
| 9 | next handle and slot kept ready in registers, record written a cycle after its handle is taken | 141.86 | 125.63 | 133.01 |
| 10 | local copy of handle availability, registered full-table flag, status counters from a registered take | 149.25 | 145.73 | 145.60 |
| 11 | distributed-RAM FIFOs read without a register, table outputs registered before the view multiplexer, occupancy from a registered release | 137.16 | 142.13 | 145.69 |
| 12 | direct-read FIFO valid from one LUT, lag difference registered | 143.76 | 136.82 | 136.18 |
| 13 | router words selected in two stages, overflow job in its own register | 153.61 | 147.25 | 121.37 |
| 14 | marker and abort updates taken off the record path, later-first compare split over two stages | 139.10 | 143.25 | 151.19 |
| 15 | result writer indexes its words instead of shifting and clearing them, key compare in four parts | 148.83 | 144.09 | 117.69 |
| 16 | stage-2 table choice carried along the scan pipeline (17888a6) | 147.06 | 144.65 | 134.28 |
| 17 | fill levels stepped from neighbours, pairing's job register, sequencer decision picked a cycle ahead, writer taking entries in its pass state, router judging room a cycle ahead, admission in one operation a stage, framer actions judged a cycle ahead, sign-only serial compares, scan valid bits copied at the first slot, pending tables in one RAM | 161.63 | 157.58 | 171.32 |
| 18 | registers beside the block RAMs, key compare in two halves, writer shifting its words, store read address registered, sequencer takes judged a cycle ahead | 142.03 | 144.15 | 131.15 |
| 19 | carry in below the operands, record store in two rows of 256 records | 160.62 | 154.75 | 159.59 |
| 20 | stage registers loaded from the registered takes, framer actions as pulses, one-hot valid bits, start of a step judged a cycle ahead, later-first test from the first lines | 159.44 | 156.86 | 155.55 |
| 21 | one-hot slot bits from the registered slot number, lag test over two stages, key compare in three parts | 179.40 | 180.25 | 182.45 |
| 22 | sign-only compares written without unused bits, for the cutter's lint | 170.79 | 167.70 | 177.46 |
| 23 | pairing's job register loaded whenever it has room, stream keys loaded without the scan's reset | 172.06 | 171.82 | 176.58 |

Runs 1 to 3 used seed 1 only. Runs 17 to 20 ran the target's synthesis and
place-and-route commands directly on working-tree versions, with the routed
delays read back after routing, and runs 21 to 23 are `make corectl-ooc`. Run
22 changed no logic, only how two functions are written, yet synthesis gave 21
fewer LUT4 and the seeds moved by up to 12 MHz, so differences of that size
between netlists are placement rather than logic. Run 18 lost ground because
each half of the key compare became two chains in series. Runs 19 and 20 were
held back by the decode of a slot number read from the distributed-RAM free
list and by the 58-bit chains of the halved compare.

## Not checked

Hold time is not reported by nextpnr-ecp5 here. The unit's ports are
unconstrained in an out-of-context run, so paths from the record FIFOs, the
cutters, the classifier, the result FIFO and the register port are timed only
inside the unit. The register read path from `cfg_address` to `cfg_read_data`
is five LUT levels and is timed only in the whole image. The routed-delay
ranking used from run 17 on is not part of the repository.
