Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added four cases (S1 to S4),
and the receiver's lane-delay training, which changed its architecture, was
reviewed the same way (C1 to C11).
Each row gives the failing case, its severity, the fix taken and the test or run
that covers it. A row whose test does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The DQ pins need write data on the sram clock and read capture on a shifted clock, but an ECP5 I/O cell has one clock, so nextpnr rejects all 36 DQ cells.
     - Every SRAM I/O register runs on sram. The SRAM CLK pin is forwarded from CLKOS at a phase set in the I/O budget, and DQ inputs are trimmed with DELAYF.
     - CI packing (``make pack-check``). Line store smoke test with a NoBL model (``make sram-sim``). SRAM I/O budget in the SRAM controller section, with assumed figures. Top-level SRAM traffic not yet covered.
   * - R2
     - high
     - Camera B is absent at power-up. Its PLL never locks and power-on reset waits for every PLL, so nothing starts.
     - Power-on reset waits for the core and host PLLs only. Both camera domains start in the clock-lost state.
     - Top-level case ``camera_absent_quick``: camera B absent at power-up, the host link and view A configured and running without it, then camera B plugged in, locked within the relock limit and configured, and the scene compared with the model (passed in the ``make coverage`` run on the working tree of 6d4d6ec). ``camera_absent``, the same at the data sheet's PLL lock time, is in ``top-sim-full`` and has not been run.
   * - R3
     - high
     - 21 objects end on one line. At 190 us each the 21st decision lands near 4.1 ms.
     - Poisson load model with a fixed seed, an 18,000-cycle service bound, a clump limit of 23 at the default settings, and jobs that cannot finish get the default before they are cut.
     - Model tests of the clump limit (23 admitted, the 24th LATE) and the model's full-length scenes (no LATE). The core control's smoke test of the 24-object clump equals the model. RTL full-length runs not yet covered.
   * - R4
     - high
     - A 100x40 bean at 45 degrees gets a square patch whose corners reach rows past its last line, and near an edge columns outside 0..2,047, which read stale ring slots and the other view's words.
     - Sample rows are clamped to the object's own lines and columns to 0..2,047, in the model and the RTL. A job starts only after its lines are committed. The patch side also covers the box's diagonal, so the object is not cropped.
     - Model tests of the long diagonal, 256-line and edge objects. The cutter's smoke test with those scenes equals the model byte for byte (``make sram-sim``).
   * - R5
     - high
     - The camera clock pin feeds the PLL and an IDDR71B, but an IDDR input must be the pad's only load, so neither receiver packs.
     - The clock pin feeds only the PLL. Bit alignment steps the PLL phase against the data lanes' control bits.
     - CI packing. Receiver smoke test with lanes skewed 200 to 450 ps and a 60.01 MHz camera (``make camera-sim``).
   * - R6
     - high
     - A camera released mid-object pairs its partial record with the full one of the other view. A loss also reset the flat-field bank select.
     - Objects with a run on the first line after release are TRUNCATED, and objects open at a loss are discarded. Configuration sits on the power-on reset only.
     - Model tests of the TRUNCATED rule. Labeler scenario with a reset and a loss in mid-object (``make labeler-sim``). Top-level cases that passed in the ``make coverage`` run on the working tree of 6d4d6ec: ``cable_pull_quick`` pulls camera A for 55 lines in mid-object after flat-field bank 1 was loaded and switched in, and every compared output equals the model's. Whether an object after the relock depends on the bank select was not checked. ``reset_cam_a`` and ``reset_cam_b`` reset a camera domain while an object of that view is open. The 300-line pulls ``cable_pull`` and ``cable_pull_b`` are in ``top-sim-full`` and have not been run.
   * - R7
     - medium
     - An sram reset with 20 reads in flight leaves the cutters waiting forever, and a mid-line flush shifts every later line.
     - Aborts cross every boundary, requesters drop jobs with a counted default, line words carry a header with the line number, and missed lines restart the contiguous run.
     - Line store model check (``make model``). Line store smoke test with an sram, core or camera reset in mid-job (``make sram-sim``). Crossing tests (``make lib-sim``).
   * - R8
     - medium
     - Two parallel fries 8 px apart overlap both records of the other view, and the first overlap found depends on FIFO timing.
     - Pairing waits until both views pass the record's last line plus the skew window, with largest overlap and fixed tie-breaks.
     - Model test of the parallel diagonal pair. The core control's smoke test of that scene equals the model (``make corectl-sim``).
   * - R9
     - medium
     - An object across pixel 1,024 gets a command on each link, and the model and the checker count it differently.
     - One command with a two-bit half mask, sent on each covered link, counted once.
     - Model test of the straddling object. The core control's smoke test decodes one command on each link for it, counted once (``make corectl-sim``).
   * - R10
     - medium
     - A PLL model with the data sheet's lock time makes every CI reset take milliseconds.
     - The lock time is a parameter of the PLL model, short in CI and at the data sheet's maximum in the release run.
     - The receiver smoke test runs with a 50 us lock time, and the top-level cases with 20 us, so the reset cases of the ``make coverage`` run on the working tree of 6d4d6ec took 139 to 293 s each, and ``cable_pull_quick``, which relocks camera A, took 269 s. ``lost_clock_a``, ``lost_clock_b``, ``cable_pull`` and ``cable_pull_b`` set the camera PLL models to the data sheet's 15 ms (``lock_time_ns``) in ``top-sim-full``, which has not been run, so the release lost-clock run is not yet covered.
   * - R11
     - low
     - Double-banked flat-field coefficients take 16 EBR, and a dense pass loads in 16 cycles, not 8.
     - Figures corrected to 16 EBR and 17,664 cycles a job.
     - Synthesis of the whole image, 16 flat-field EBR. The classifier takes exactly 17,308 cycles a job in its smoke test (``make classifier-sim``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - View A's mask ends on line 1000 and view B's on 1001. Pairing settles A before B's record exists, so one object gets two defaults and no class.
     - A record settles only when both views have passed its last line plus the skew window (8 lines). The window is charged to the fixed latency.
     - Model test of views ending on lines 1000 and 1001. The core control's smoke test of that scene forms one classified job (``make corectl-sim``).
   * - S2
     - high
     - Word alignment accepts any bit position where the supposed LVAL is high 2,048 clocks a line. DVAL or a blue bit that mimics it gives lock with scrambled colors.
     - The word boundary comes from a fixed-phase 60 MHz output of the camera PLL. The LVAL length is a check only.
     - Receiver smoke test: on lanes where DVAL and a blue bit mimic LVAL, the LVAL-only rule locks wrongly from 6 of 7 start positions and the receiver from none (``make camera-sim``).
   * - S3
     - high
     - One corrupted LVAL shifts every later line of that view by one, and a cable pull shifts it by hundreds. The sram side cannot know how many slots were missed.
     - Lines are numbered by the ExSync trigger, latched in each camera domain at line start and carried in line headers and object records.
     - Labeler scenario with missing lines and a wrapping line number (``make labeler-sim``). Receiver gaps after a bad and a dropped line (``make camera-sim``). Line store model check.
   * - S4
     - high
     - A restarted host tool numbers from 0, so its first new command matches the stored sequence number and is answered without being executed.
     - Every command carries a session number chosen at each host start. A repeat must match both numbers, and closed sessions are refused.
     - Host protocol model check with a host restart (``make model``).

Review of the receiver's lane-delay training
--------------------------------------------

The per-lane input delay training of the Camera Link receiver changed its
architecture, so the change was reviewed in the same way, against the
requirements and the change alone, before the second version of the RTL. Each
row gives the failing case worked through on the first version and the fix in
the second.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - 1 DN of temporal noise makes each pixel lane's low bits nearly random, so every 32-clock dwell saw isolated words, no lane trained, and with X1 and X2 1.0 ns from X3 the pixels were wrong.
     - Each tap is judged over a whole line against the lane's noise floor (the least sum of isolated bits over the sweep, summed over the seven bits), and is unclean only above the floor plus a quarter plus 64 events.
     - Receiver case ``noise`` (``make camera-sim``): every lane trains and every pixel is right; the first version gives wrong pixels.
   * - C2
     - high
     - On a black belt with one object each tap counted a different 32-pixel window, so the scene decided the clean map, and X0 (0.5 ns early) was placed between two eyes and reported trained.
     - One whole line a tap. A tap is clean only if each bit boundary changed in at least 256 clocks of its line, otherwise it is unknown; unknown taps inside a run are bridged and the taps at both ends of a run must be clean. A second sweep follows, then a lock flagged untrained.
     - Receiver case ``black_object``: the lane is flagged untrained; the first version trained X0 at tap 68 and gave 13 lines of wrong pixels.
   * - C3
     - high
     - A constant background changes only some bit boundaries (red 0x60 toggles two on X0), so the chosen centre can lie 0.295 ns outside the other bits' eye.
     - The boundary-coverage rule of C2. A constant background leaves the lanes untrained and flagged.
     - Receiver case ``constant``: the first version claims every lane trained. Wrong pixels are not shown, because the simulation eye is wider than the budget's.
   * - C4
     - high
     - After a relock on an empty belt the receiver locked untrained and silently, and X1 and X2 gave wrong pixels once product arrived.
     - A second sweep within a cap of 144 lines, then a lock with STATUS bit 3 and the UNTRAINED count, or, with TRAINING bit 1, no lock until every lane trains. Relock is at most the PLL lock time plus 185 lines. Objects on untrained lines are not given the default action (not done; listed in the known issues).
     - Receiver case ``empty_relock``.
   * - C5
     - high
     - The fixed 48-tap rotation threshold left out X3's own 0.149 ns. With a tap 15% long a late lane 1.0 ns after X3 centred at tap 45 and was not rotated.
     - Half a bit is measured in taps from the unclean zone above a bounded run, with 48 as the fallback. Limit 0.991 ns, met; with taps more than about 8% short the fallback gives 0.821 ns, not met (listed).
     - Receiver case ``tap_long``: X2 is rotated; the first version gives wrong pixels.
   * - C6
     - high
     - Writing TRAINING = 0 during the confirmation let the receiver lock while the sweep was running, so taps and rotation changed on released lines.
     - The TRAINING bits are latched at the eye decision, the training has its own aligner state and the lock comes only after it ends.
     - Receiver case ``confirm_write``. On the first version the sweep happened to end first, so the lock during a sweep was not reproduced; the case fails there on C10.
   * - C7
     - medium
     - X3's DELAYF insertion delay was missing from the word-boundary budget; above 0.509 ns it breaks the alignment.
     - An assumed 0.250 ns row in the early column of the budget.
     - Budget arithmetic in the I/O budget's Camera Link section only; no run.
   * - C8
     - medium
     - The training time figure left out the move and judge clocks.
     - Restated for the second version: 64 or 65 line periods a sweep, at most 146 with the lock.
     - Lock lines of ``make camera-sim`` (first lock at line 88 with one sweep, 154 with two).
   * - C9
     - low
     - The settle time after a move was shorter than the path from the delay cell to the counters, so a glitch could add an event.
     - Moves happen only in the blanking, and a line counts only if it starts at least 16 clocks after the last move.
     - By construction; the delay model cannot glitch, so no test.
   * - C10
     - low
     - With TRAINING = 0 the trained bits stayed stale, and LANE_EYE changed during a sweep.
     - Every field clears on a restart, and LANE_EYE is taken only at the end of a sweep.
     - Receiver case ``confirm_write``: the first version reads 07000000.
   * - C11
     - low
     - The delay wiring and the bit order of the lane delay bundle were not stated.
     - The bundle order and X3's tie-offs are written in the receiver section.
     - ``make camera-lint``. The wiring in ``board_io`` is not linted for this.

Review of the crossing resets
-----------------------------

The crossing resets rules of the clocks and resets section changed when every
crossing primitive was given a peer reset synchronizer that samples the other
side's reset, so the section was reviewed against the requirements and the
plan alone, without the RTL, by working cases edge by edge on paper. The rows
give the failing case, and the fix or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - high
     - Read from the crossing table, the line number and slot reach the cameras through a held register, so a core reset would clear them and renumber camera lines, against "a domain reset never renumbers lines".
     - None needed. The line position crosses through the receiver's own toggle chain from the core's trigger registers, which sit on the power-on reset only, so no domain reset reaches it. The crossing table now says so.
     - By construction; the top-level core reset cases compare every line's slot with the model (``reset_core``, ``reset_core_cut``).
   * - X2
     - medium
     - A FIFO's own domain reset clears its write pointer and storage address at any phase of its clock. A reset 0.1 ns before a write edge can leave the write enable high with the address half cleared, so a word lands on an unread slot that the other side reads before its peer reset asserts. This holds for the camera FIFOs and the rx FIFO, whose domains' resets assert asynchronously.
     - Each side takes its own reset through a two-register copy at its clock too, so its pointer and storage address change at its edges only and its ports drop by the third edge of that reset. The camera units and the rx MAC take their domain reset through a register at their clock, so the write valid and data also change at an edge.
     - ``fifo_write_reset_tb`` in ``make lib-sim``, with planted faults that clear the write side asynchronously or skip its own copy.
   * - X3
     - medium
     - Two core resets within about four host clocks: the first count of objects lost, written just before the second reset, is masked by the host side's peer reset, so LOST_OBJECTS comes out short.
     - The held register's value, toggle and chain sit on no reset and its target is cleared by its own reset only, so a write taken before the second reset is delivered.
     - ``toggle_tb`` in ``make lib-sim``, with a planted fault that clears the toggle with the source's reset.
   * - X4
     - low
     - A reset of three clocks of the slower side can end before the other side's cleared pointer reaches it, if both the peer reset and the pointer take their longest routes and the reset is sampled an edge late.
     - The section asks for six clocks of the slower side, since each side now clears its pointer through its own reset copy two to three clocks late. Every domain reset of the image lasts microseconds, and the power-on reset is exempt because every copy starts set from the configuration.
     - A length check bound into every primitive in every top-level case and in the crossing testbenches; ``reset_too_short`` in ``make lib-sim`` must fail it.
   * - X5
     - low
     - The latencies were written as clock counts from the source edge, which ignore the route to the first register and an edge missed by it.
     - The section gives them as edges after the first register takes the change.
     - ``peer_reset_phase_tb`` measures the pulse at four target clocks and the held value at five on every clock pair.
   * - X6
     - low
     - The pulse crossing's toggle and chain have no reset, so a four-state simulation would leave the pulse unknown.
     - Both have an initial value of 0, which the ECP5 configuration loads; the section states it.
     - ``make lib-sim``; the image does not instantiate the pulse crossing, so the four-state run does not reach it.
   * - X7
     - low
     - A register bridge access detected just before a domain reset can still issue its strobe at the first edge in the reset and write at the second; the crossing table names a toggle handshake for aborts that no primitive has; the pulse target's reset rule differs from the general rule.
     - The wording says "up to the second edge", the abort row names the FIFO's ``peer_reset``, and the pulse row states its exception.
     - Document only.
