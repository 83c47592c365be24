Core control
============

The core control unit (``core_control``) runs in the core clock. It takes the
object records of both views, pairs them, admits each job by its projected
times, hands admitted jobs to the two cutters and the classifier, turns every
outcome into one valve command and one result record, and drives both valve
links. It implements the rules of Pairing, Deadlines and scheduling and Valve
links exactly as the reference model orders them, and adds the table sizes,
overflow rules and registers that the model leaves out.

Structure
---------

=================  ===========================================================
Block              Function
=================  ===========================================================
``pairing``        record intake, the pending tables of both views, step engine
``result_store``   every object record from intake until its result is written
``admission``      trigger time table, projected cut and finish, LATE
``job_sequencer``  record fetch, cutter jobs, patch buffers, classifier starts
``result_router``  action lookup, commands to the links, result words, counts
``result_writer``  result record stream to the host
``valve_link``     one per link: command queues, HDLC framer, bit timing
=================  ===========================================================

A record is written to the store when it arrives and is referred to by its
handle from then on. The store keeps a record in two rows of one block RAM
group, result words 0 to 6 of the record in the lower row and words 7 to 14 in
the upper one. The pending tables hold only the fields that pairing compares,
and both views' tables share one RAM, the view in the top address bit. Between
the blocks, jobs pass through queues in the order pairing forms them, and the
formed queue decouples pairing from admission, which must wait for a trigger.

Record intake
-------------

The intake takes at most one message every other cycle from the two record
channels in turn, and at most one object record every four cycles. An object
record gets a handle and a slot in its view's table. The store and each table
keep their next handle and slot ready in a register and replace it in the cycle
after it is taken. The take itself is judged a cycle before it is made, from
flags a cycle old. The store writes the lower row in the cycle after the take
and the upper row in the cycle after that, so no allocation decision crosses
between blocks in one cycle.
View B's columns and centroid column are mirrored as they are written, so that
the step engine compares mirrored values only. A LINE_DONE marker advances the
view's completed line, and an ABORT message, the FIFO's peer-reset level or the
view's loss level marks the view lost. The view stays lost until a LINE_DONE
marker arrives while neither level is high. A view whose completed line is more
than 32 lines behind the trigger count also counts as lost, and so does a view
that has sent no marker since the core reset once 33 triggers have passed.

The completed line of the step engine is the earlier of the two views' lines
when neither is lost, the other view's line when one is lost, and the later one
when both are. The loss state is sampled with the completed line and held for a
whole step, so a loss that arrives during a step takes effect at the next.

Step engine
-----------

When the completed line passes the last processed step, the engine processes
the next step ``n`` in the order of Pairing:

1. Pick the view A record that settles at ``n`` with the smallest key (``xmin``,
   then ``first``, then ``xmax``, then arrival), by one scan of table A.
2. Scan table B for its best partner, form the job and free the used entries.
3. Repeat from 1 until no view A record settles, then expire the view B records
   one at a time in the same key order.

A scan reads all 64 slots, one a cycle, through a ten-stage pipeline that
computes the window test, the overlapping lines and columns, their product and
the centroid distance. The table's read data is registered twice, once beside
the block RAM and once for its users. The valid bits of the scanned table are
copied at the first slot, so a record written during a scan takes part from
the next scan on. The product is summed in fabric over three stages, four
groups of three rows, because a hard multiplier with fabric registers on both
sides does not reach the clock. Each candidate is reduced to one unsigned key,
smallest best. The key of a match is the inverted product, the distance, the
mirrored ``xmin``, ``first`` and the arrival number, so keys are unique and the
arrival order settles the ties that the model leaves to its list order. Line
numbers in the key are taken relative to the step and arrival numbers relative
to the table's counter, which keeps serial comparison exact within 2^22 lines.
The smallest key is found in two interleaved streams of even and odd slots, each
with two cycles for its compare. The compare is split into three parts of 39
bits. Each part gives ``a >= b`` and ``a > b`` as two carry chains, and the
parts are joined in the cycle that updates the stream. The streams are then
merged over two cycles in the same way and the winner is read back from its
table. A scan takes 83 cycles.

A record settles at step ``n`` when its last line is no later than
``n - W - 1`` (view A) or ``n - 2W - 1`` (view B). A record that arrives after
its step, which only happens to a view that lags, is therefore settled at the
next step. Steps with both tables empty are skipped at once.

A step costs one pick scan and one match scan for each settling record of view
A, one scan for each expiring record of view B, and two closing scans, about
``170 a + 85 b + 170`` cycles, with a scan skipped while its table is empty.
The first jobs of a step are normally formed before the trigger of line
``n + 3``, so up to 16 wait in the formed queue, and each later job follows
about 170 cycles after the one before it, well inside the cut bound that
separates their projected starts. In the testbench the clump of 24 keeps the
engine busy for 5,803 cycles, the wait for the trigger included, and 100
records of one line in one view for 5,523 cycles.

Admission
---------

Admission takes the jobs in order. A job with a cause is decided at once, after
the trigger of its deadline line, and does not move the projection. A job
without a cause waits for the trigger of line ``n + 3`` and is projected by the
rules of Admission in eight register stages, one addition or comparison each.
The trigger times of the last 512 lines are kept in a block RAM. A job whose
deadline line or line ``n + 3`` is no longer held, or was triggered before the
core reset, gets LATE with deadline 0. Such a line is more than 511 lines old,
far beyond any deadline. A projection older than 2^30 cycles is forgotten so
that serial time comparisons stay exact.

An admitted job goes to the job queue. When the queue is full the job gets
QUEUE_FULL and does not move the projection.

Job sequencer
-------------

The sequencer takes the next admitted job when the patch buffer it will use is
free. It reads both rows of both records from the store and offers the cut to
both cutters. When both have reported done it starts the classifier on that
buffer as soon as the array is free. Buffers alternate, so the cut of one job
overlaps the classification of the one before. A buffer is free again when the
classifier reports done, or when its job is dropped.

=====================  ========================================================
Outcome                Cause and command
=====================  ========================================================
classifier done        class from the array, action from the valve table
a cutter reports a     LINE_STORE when a line was missing in either view, else
failure                ABORTED, default action, no classification
projected finish       LATE with the default action at once. A result that
passed                 arrives later is discarded and counted as a late result
=====================  ========================================================

The commands of these outcomes go to the links' classified queues, ahead of the
defaults of admission, because each is covered by its job's projection.

Every job finishes no later than its projected finish when the cutters take at
most ``K - 200`` cycles and at most ``A``, and the classifier at most ``A``. By
induction over jobs, with ``S``, ``E`` and ``F`` the projected start, cut end
and finish: the cut of job ``j`` starts when it is ready, when the cut of job
``j - 1`` has ended and when job ``j - 2`` has left its buffer, so its cut ends
by ``max(S(j) + K, F(j - 1))``, and the classification then ends by ``max(E(j),
F(j - 1)) + A = F(j)``. The 200 cycles cover the admission, the four row reads
and the handover after the trigger of line ``n + 3``, 37 cycles in the
testbench. The RTL asserts the bound at every classifier done (outside
synthesis), and the testbench checks every job against the model's projection.
The LATE default above only acts when a cutter or the classifier breaks these
figures.

Valve links
-----------

Each link has a classified queue of 16 words and a default queue of 512 words
(128 commands). A command is four words: the 14 payload bytes of the COMMAND
frame, little-endian, the first byte in the least significant bits. The router
writes a command to the link of each half in its mask, and into the classified
or default queue by its source.

The framer sends continuous flags, and at the end of each flag starts a LINE
frame if one is due, else the next classified command, else the next default.
Every action of a bit step is judged in the cycle before it, and the queues'
fill levels are registered once more. A classified command reaches the pin
within 981 cycles, inside the command margin. The CRC is updated byte by byte
as each byte is loaded, from a next value formed while the byte before it is
sent, and a zero is inserted after five ones inside a frame. A bit lasts four core cycles. The forwarded
clock is high in the first two and low in the last two, and the data bit
changes with the clock's falling edge. Each core cycle gives the same value to
the rise and fall inputs of ``pf_lvds_fwd``, for both the clock and the data
pair. After a reset the link is in the first bit of a flag with the clock low.

Result stream
-------------

The router writes each decision as 24 queue entries into a 512-entry result
queue: 21 data words and, for each view, the last line and a request for the
stored record. The writer copies data words to the stream and replaces each
request with the record's 15 words, read from the store as its two rows, or 15
zero words when the job has no record of that view, and then frees the handle.
The format is in Result records.

Sizes
-----

Every size below is for the specification's worst case of a burst at 5,250
objects a second (0.21 a line), a clump of 24, the largest skew window of 15
lines and a view that lags by up to 32 lines.

================  =======  =====================================================
Table or queue    Size     Derivation
================  =======  =====================================================
pending table     64 per   A record waits ``W + 2`` lines, view B ``2W + 2``,
                  view     plus up to 32 lines of lag: at most 65 lines, 14
                           records on average, plus the clump of 24
record store      256      both tables at their worst case (2 x 38), a full
                           formed queue and job queue (16 and 31 jobs), the
                           sequencer and router (5 jobs), the result queue and
                           writer (22 jobs), two records a job: 224 records
formed queue      16 jobs  jobs of one step waiting for one trigger. A larger
                           step waits in the engine.
job queue         31 jobs  admitted jobs not yet finished have projected
                           finishes ``A`` apart within ``480,000 - C`` cycles,
                           so at most 27 at the default ``A`` and ``C``
trigger times     512      lines back to the oldest deadline line that a job
                           can still meet, with a wide margin
result queue      512      21 records
classified queue  4 cmds   one command per classification, each sent within
                           981 cycles
default queue     128      the clump of 24 with room to spare. The link sends
                  cmds     at least 6 commands a line.
================  =======  =====================================================

The job queue of 32 entries takes 31 jobs, because its room is judged a cycle
late, and the sequencer holds one more in its input register. It is full only
when ``A`` is set below 15,960 cycles, and a job that finds it full gets
QUEUE_FULL.

Overflow
--------

A line can complete up to 1,024 records in one view. The intake takes them at
one every four cycles, so a full line in both views takes about 1.7 line
periods, and the record channels hold the rest meanwhile. When a record finds
its view's table full it becomes a job at once, with cause QUEUE_FULL (or a
lower code from its flags), the view's record as its only record and the
record's own last line as its step. It gets the default action and its result
record like any other, and its job number is taken in the order it is formed.
The specification's QUEUE_FULL therefore covers a full pending table as well as
a full job queue.

When the default queue of a link is full, the router waits, then admission and
pairing, and at last the record channels are held. Nothing is dropped, but the
commands of later objects can then be late. No other queue can overflow: the
store, the formed queue and the result queue hold their writers instead.

Object id
---------

The object id of a command is the job number modulo 65,536, as in Valve command.
Jobs are numbered in the order they enter the formed queue, pairs and unpaired
records of one step in the order of Pairing, and an overflow job when it
arrives, after any job that the engine is forming. An overflow job waits in a
register of its own for the formed queue, and the markers behind its record do
not wait with it. The engine therefore starts no step while an overflow job
waits, so that a step those markers complete cannot number its jobs ahead of a
record that arrived before them. The model never forms overflow jobs, so the
numbers equal the model's while no table overflows.

Lost objects
------------

A core reset discards every object whose records have reached the unit and
whose command has not begun on the links. The unit counts these objects as it
runs. An object record taken from a record channel adds one, a pair formed from
two records takes one away, and a COMMAND frame takes one away when its framer
loads the first word, on link 0, or on link 1 for a command of the upper half
only. A command for both halves is therefore counted once.

In the second cycle of a core reset the unit adds the count to a total on the
power-on reset, which stops at 65,535. The count goes on through the first
cycle, so that a record taken in the cycle before the reset is in it. A core
reset lasts at least two cycles, because its reset synchronizer releases two
clocks after its source. From the first cycle after the reset the
unit offers the total on ``lost_count`` with ``lost_valid`` until ``lost_ready``
takes it, and the total starts again from 0. The top level passes it to the
host domain, where it is added to LOST_OBJECTS. Records still in the record
FIFOs when the reset arrives have not reached the unit and are not counted. A
frame that the reset cuts short has begun and is not counted either, although
its valve board gets no valid command.

Ports
-----

=======================  =====  ===============================================
Port                     Dir    Meaning
=======================  =====  ===============================================
``clock``                in     core clock, 120 MHz
``reset``                in     core domain reset, synchronous
``config_reset``         in     power-on reset, for registers and counters
``record_valid/ready``   both   record channel per view, ``record_message_t``
``record_peer_reset``    in     record FIFO's peer-reset level per view
``view_lost``            in     view's clock-loss or domain-reset level
``trigger``              in     line trigger pulse
``trigger_position``     in     line of the last trigger (the slot is not used)
``trigger_time``         in     ``T(n)`` of the trigger, valid with the pulse
``time_now``             in     free-running core time
``cut_valid/ready``      both   cutter job per view, held until both are taken
``cut_view``             out    per view: first, slot, height, columns, centroid,
                                angle (``cut_view_t``)
``cut_number``           out    job number
``cut_buffer``           out    patch buffer the cutters write
``cut_done``             in     per view, pulse at the end of the cut
``cut_aborted``          in     per view, with ``cut_done``: aborted by a reset
``cut_line_missing``     in     per view, with ``cut_done``: a line was not stored
``classify_start``       out    pulse, classifier start
``classify_buffer``      out    patch buffer to classify, with the start
``classify_busy``        in     classifier busy
``classify_done``        in     pulse, with ``classify_scores`` and
                                ``classify_class``
``valve_*_rise/fall``    out    per link, clock and data for ``pf_lvds_fwd``
``result_valid/ready``   both   result word stream, with ``result_data`` and
                                ``result_last``
``lost_valid/ready``     both   count of objects lost to core resets, offered
                                from the first cycle after a reset
``lost_count``           out    16 bits, the count, valid with ``lost_valid``
``cfg_*``                both   register port
=======================  =====  ===============================================

Registers
---------

The registers sit on the power-on reset only. The counters are cleared by the
power-on reset and by a write of 1 to COUNTER_CLEAR. Changes to ``W`` should be
made while no records are pending, because records already in the tables
settle by the new window. ``K``, ``A`` and ``C`` take effect at the next
admission.

=========  =================  ======  ======  ====================================
Address    Name               Access  Reset   Meaning
=========  =================  ======  ======  ====================================
0x0000     SKEW_WINDOW        RW      8       bits 3:0, ``W`` in lines (0 to 15)
0x0001     CUT_BOUND          RW      7,200   ``K`` in core cycles
0x0002     ARRAY_BOUND        RW      18,000  ``A`` in core cycles
0x0003     COMMAND_MARGIN     RW      1,200   ``C`` in core cycles
0x0004     DEFAULT_ACTION     RW      0x0F    bits 7:0, action of every default
0x0005     COUNTER_CLEAR      W               bit 0 clears every counter and peak
0x0006     STATUS             R               1:0 views lost, 2 step engine busy,
                                              14:8 table A entries, 22:16 table B
                                              entries, 29:24 job queue depth
0x0007     PEAKS              R               6:0 table A, 14:8 table B, 22:16 job
                                              queue, largest since clear
0x0008     RECORD_PEAK        R               9:0 most records in the store
0x0010-17  VALVE_TABLE        RW      0x11+i  bits 7:0, action of class ``i``
0x0020     CLASSIFIED_COUNT   R               jobs of cause CLASSIFIED
0x0021     UNPAIRED_COUNT     R               jobs of cause UNPAIRED
0x0022     VIEW_LOST_COUNT    R               jobs of cause VIEW_LOST
0x0023     TRUNCATED_COUNT    R               jobs of cause TRUNCATED
0x0024     TOO_LONG_COUNT     R               jobs of cause TOO_LONG
0x0025     OVERFLOW_COUNT     R               jobs of cause OVERFLOW
0x0026     LATE_COUNT         R               jobs of cause LATE
0x0027     LINE_STORE_COUNT   R               jobs of cause LINE_STORE
0x0028     ABORTED_COUNT      R               jobs of cause ABORTED
0x0029     QUEUE_FULL_COUNT   R               jobs of cause QUEUE_FULL
0x002A     LATE_RESULTS       R               results discarded after a default
0x002B     COMMANDS_LINK0     R               COMMAND frames started on link 0
0x002C     COMMANDS_LINK1     R               COMMAND frames started on link 1
=========  =================  ======  ======  ====================================

A cause counter counts a job when its action is decided, so the counters sum to
the number of result records sent or queued. Every access is acknowledged three
cycles after its request, and unknown addresses read 0. The request is
registered beside the register file and decoded into a one-hot select before the
selected register is taken, so a write takes effect by its acknowledge. The link
command counters follow the same rule, so they keep counting across a core
reset.

Verification
------------

``make corectl-sim`` runs the unit against the reference model on eight short
scenes (a bean at 45 degrees, the clump of 24, a lost view, parallel diagonals,
an object whose views end a line apart, an object across pixel 1,024, tall
objects and a mixed scene) and on a case built from records alone, in which
every tie-break of Pairing decides a pair or an expiry. The testbench feeds each
view's record channel one line at a time, view A first, serves the cutters and
the classifier with stubs that answer after 6,000 and 17,664 cycles with the
model's scores, decodes both valve links and stalls the result stream one cycle
in four. It compares every cutter job, every command, every LINE frame and every
result record with the model, checks each command against its deadline and each
classification against its projected finish, and reads the cause counters.
It requires every register access to be acknowledged exactly three cycles after
its request, reads back SKEW_WINDOW and the valve table after writing them, and
reads 0 from the unknown addresses 0x0009, 0x002D, 0x0030 and 0x1FFF. A one-off
run with the acknowledge a cycle early failed these checks (not a make target).

Four more runs change one outcome and adjust the expectation to match: a cutter
that reports an abort, one that reports a missing line, a classification 40,000
cycles too slow (LATE after admission, one late result), and 100 records of view
A on one line (36 QUEUE_FULL jobs and 64 UNPAIRED). A run with one expected
result word corrupted must fail.

Every run ends with a core reset, after which the unit must offer no lost
objects. One more run resets the core in the middle of the run with 100 records
of view A, at line 13, when the 36 QUEUE_FULL commands have been sent and table
A still holds the other 64 records, and requires a lost count of exactly 64. The
run checks both conditions of that moment before the reset. The same run
expecting 65 must fail.

Two more runs reset the core in mid-traffic, the mixed scene in line 150 and
the clump of 24 in line 160, while jobs are cut, classified and queued and
records wait in the tables. The testbench resets in the middle of the line, at
a moment when neither link sends or holds a command, so every command that has
begun has also been decoded. It requires a lost count of the records it has
delivered, less the pairs of the steps before the line, less the commands
begun on link 0 and the upper-half commands begun on link 1. The clump run
expecting one more must fail. Two runs of the mixed scene reset the core in the
cycle after a record is taken, the first record after line 69 and the first
after line 160 that meets quiet links, and require that record in the count.

Full and overflow cases
~~~~~~~~~~~~~~~~~~~~~~~

Six cases are built from records. ``make_cases.py`` delivers them line by line
as the testbench does and forms the jobs with the model's pairing and
scheduler, adding the rule that the model leaves out: a record that finds its
view's table of 64 full becomes a QUEUE_FULL job at once. It also applies its
own copy of the 32-line lag rule and settles a record that arrives after its
step at the next one, which give the same jobs as the model's rule. Each case also
gives the stub delays and the fill levels that the testbench must see.

===================  ==========================================================
Case                 Outcome required
===================  ==========================================================
``queue_full``       40 pairs end on line 5 with ``A`` at 10,000 and a classifier
                     stub of 9,000 cycles. The formed queue holds 16 at
                     ``T(17)``, and the engine forms the other 24 at about 170
                     cycles each, so all 40 are admitted about 4,100 cycles
                     after ``T(17)``, before the first cut ends after 6,000.
                     The cut stage, the sequencer's input register and the
                     31 entries of the job queue take jobs 0 to 32, and jobs 33
                     to 39 get QUEUE_FULL with the projection that admission
                     made for them. The job queue peak must read 31.
``view_lag``         View A's messages of lines 15 to 64 are held back to line
                     65. From the trigger of line 47 view A is 33 lines behind,
                     so view B's records of lines 20 and 40 expire as VIEW_LOST,
                     and view A's records, arriving late, settle at step 65 as
                     UNPAIRED. The pairs of lines 5 and 80 are classified.
``default_full``     300 records of view A on link 0 end on line 4. 236 find the
                     table full, and link 0's default queue must fill. One line's
                     messages on channel A must take longer than a line period,
                     and every command must still leave by its deadline.
``both_full``        450 records of view A across both halves end on line 4, and
                     the default queues of both links must fill.
``classified_full``  16 pairs on link 0 with ``K`` at 400, ``A`` at 1,000 and stubs
                     of 100 and 200 cycles, then 300 records of view A behind
                     them. The classified queue and the default queue of link 0
                     must each fill.
``store_full``       60 pairs, then 64 records of each view, then 64 more of view
                     A, with the result stream held from the start to line 42.
                     The record store must reach 256 records, and RECORD_PEAK
                     must read 256.
===================  ==========================================================

In ``store_full`` the held stream stops every decision after the result queue,
so a job whose cut has ended waits past its projected finish and ends LATE, as
Cause and command requires. How many do depends on cycle timing that the
model does not carry. That run alone accepts LATE in place of CLASSIFIED, with
the default action and no class, and requires every other field, one result
record for every job and one command on each link of its mask. In ``make
corectl-sim`` on the working tree above bc81765, 14 of the 33 admitted jobs
ended LATE, with two late results. The classified and
default queues of one link cannot be full at once: the router holds one
decision at a time, and the framer drains the default queue only while the
classified queue is empty. A case that expects a full queue and does not fill
it must fail, which a run of the bean scene expecting a full default queue
shows.

``make corectl-lint`` elaborates the unit in Verilator, in Yosys with
``read_slang`` and in Icarus Verilog (``-g2012``).

The runs do not cover a reset while a frame is on a link or the unit's traffic
after a reset.
