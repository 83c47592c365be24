Result records
==============

Every object ends in exactly one result record, which the core sends toward the
host as a stream of 32-bit words with a ``last`` flag on the final word of each
record. A record is 52 words long. Multi-word fields are little-endian, so the
first word holds bits 31:0. Records leave in the order their actions are
decided, not in job order, so you match them to objects by the job number in
word 1.

Record format
-------------

=======  =======  ==========================================================
Word     Bits     Field
=======  =======  ==========================================================
0        15:0     record length in words (52)
         23:16    record type, 0x01 for a result record
1        31:0     job number, from 0 in the order pairing forms jobs
2        3:0      cause, 0 when classified
         7:4      class, 15 when not classified
         15:8     action of the valve command
         17:16    half mask
         18       the job has a record of view A
         19       the job has a record of view B
         27:20    both records' flags ORed
3        23:0     step, the line whose completion settled the job
4        23:0     command's first line
5        23:0     command's last line
6        10:0     command's ``xmin``
         26:16    command's ``xmax``
7        31:0     deadline ``D``
8        31:0     projected start of the cut, 0 when no projection was made
9        31:0     projected end of classification, 0 when no projection was made
10       31:0     actual end of classification, 0 when not classified
11       31:0     decision time
12-19    31:0     class scores 0 to 7, two's complement, 0 when not classified
20       23:0     last line of view A's record, 0 when there is none
21-35             view A's object record, 0 when there is none
36       23:0     last line of view B's record, 0 when there is none
37-51             view B's object record, 0 when there is none
=======  =======  ==========================================================

Unused bits are 0. The object id of the valve command is the low 16 bits of the
job number. The command's lines and columns are those of view A's record, or the
mirrored columns of view B's record for a job without view A.

Times are core cycles of the free-running time base. The decision time is the
cycle in which the action was chosen and the command queued for the links. For
a classified job it follows the actual end of classification. A default given
at admission follows the trigger of the job's deadline line, or of line
``step + 3`` when admission found the job late. The projected
times are those of admission. A LATE job that was refused at admission carries
the projection that made it late, and a job that got its cause from pairing or
from its flags carries none.

An object record takes 15 words: the 468 bits of ``object_record_t`` in the
order of the Object record table, with ``view`` in the most significant bit and
the hue histogram in the least significant bits, padded with 12 zero bits.
Word ``21 + k`` (or ``37 + k``) holds bits ``32k + 31`` down to ``32k``. The
record's last line is sent beside it because the height of a TOO_LONG record
stops at 257.

The reference model writes the records it predicts to ``results.hex``, one word
a line in job order. It cannot know the actual end of classification or the
decision time and writes 0 in words 10 and 11. A testbench compares the other
50 words, and checks word 10 against word 9 and word 11 against word 7.

Patch export format
-------------------

A patch record carries both patches of one classified job for training-data
capture. It uses the same stream and framing as a result record, with type 0x02.

=======  =======  ==========================================================
Word     Bits     Field
=======  =======  ==========================================================
0        15:0     record length in words (1,538)
         23:16    record type, 0x02 for a patch record
1        31:0     job number, equal to word 1 of the job's result record
2-1537            the 6,144 patch bytes, four a word
=======  =======  ==========================================================

Patch byte ``i`` (at offset ``1024 c + 32 v + u`` as in Patch cutting) is in
bits ``8 (i mod 4) + 7`` down to ``8 (i mod 4)`` of word ``2 + i // 4``.

Patch export
------------

The patch export unit (``patch_export``) runs in the core clock. It copies the
patches of each job out of the patch RAM while the classifier still holds the
buffer, keeps them in a store of its own and sends them as a patch record once
the job's result record has left. You turn it on with STREAM_CONTROL bit 1 of
the host registers.

The copy is read through port B of the patch RAM during the classifier's own
job. Both ports of every patch RAM block are already taken (port A by the
cutter's writes and the array's first read, port B by the array's second read),
so a separate read port would need a third copy of the patches, eight more EBR.
Only conv1 reads the patch, and the classifier raises ``patch_released`` at the
first pixel of conv2 and hands port B to the export from then until ``done``.
The layer gap of 30 cycles has emptied the fetch pipeline of conv1 pixels by
then. The classifier keeps the buffer until ``done`` and refuses cutter writes
to it, so the exported bytes are exactly the bytes the array used. A copy after
``done`` would have to hold the buffer, because the sequencer can hand it to the
next cut at once, and would delay that cut. The export only reads the patch RAM,
and because it takes nothing that the array, the cutters or the job sequencer
wait for, the cut bound ``K``, the array bound ``A`` and the 17,308 cycles of a
job are unchanged.

The copy takes one byte a cycle in record order, from channel 0 to channel 5,
and byte ``i`` is read at patch RAM address ``i mod 1024`` of view
``i // 3072``. Four bytes make a word of the store, which holds one record in
three EBR of 512 words. The times below are core cycles from the classifier's
start, measured by ``make patch-sim`` on cebda11.

==================================  ======
Event                               Cycle
==================================  ======
patch released (first conv2 pixel)  7,210
last word copied                    13,359
``done``                            17,308
==================================  ======

A copy can therefore wait up to 3,949 cycles for the store and still end before
``done``.

Records and rules
~~~~~~~~~~~~~~~~~

The unit watches the result stream and notes word 1 and the cause of each
result record. A job gets a patch record when all of these hold:

- export was on at the classifier's start, as seen through a two-flop
  synchronizer in the core clock,
- the store was free for the copy between the release and ``done``,
- the job's result record has cause 0 (CLASSIFIED).

The first word of the patch record is offered only after the last word of its
result record has been taken, and the record is then sent whole, holding each
word while ``ready`` is low. A job whose result record has another cause, which for a classified job can only be LATE, gets no record, and its
copy is discarded without a count.

The store holds one record, so a job can be skipped. It is skipped and counted
in SKIPPED when its copy cannot start or end before ``done`` because the
previous record is still being sent, or when its copy is waiting for its result
record at the release of the next job, which then takes the store. A record
already being sent is never cut or skipped. The result queue of the core
control holds at most 21 records, which leave in about 1,100 cycles, so a
classified job's result record follows ``done`` by little more than that. The
patch record then takes 1,538 cycles plus the host's stalls, and the store is
free thousands of cycles before the next release. A skip therefore needs the host path to hold ``ready`` low for
thousands of cycles, as its domain reset does, or a result record that leaves
more than 7,200 cycles after its ``done``.

The host path may still drop a whole record by its own rules and counts it in
PATCH_DROPPED. When you turn export off, no job is copied from the next
classifier start on, and a record already copied is still sent for the host path
to keep or discard by its own rule. A core reset ends the copy and any record in
flight, and the host path discards the cut record and counts it.

Registers
~~~~~~~~~

The unit is unit 5 of the core domain. Its counters sit on the power-on reset.
Every access is acknowledged one cycle later, and unknown addresses read 0.

=======  ========  ===  ===============================================
Address  Name      R/W  Contents
=======  ========  ===  ===============================================
0x0000   RECORDS   R    patch records sent whole since power on
0x0001   SKIPPED   R    jobs skipped because the store was taken
0x0002   STATUS    R    bit 0 export on as seen in the core, bits 2:1
                        store state (0 idle, 1 copy, 2 waiting for the
                        result record, 3 sending), bit 3 a job is
                        waiting for its copy
=======  ========  ===  ===============================================

Ports
~~~~~

=====================  ====  ==========  =========================================
Port                   Dir   Width       Meaning
=====================  ====  ==========  =========================================
clock                  in    1           core clock
reset                  in    1           core domain reset, synchronous
config_reset           in    1           power-on reset of the counters
patch_enable           in    1           STREAM_CONTROL bit 1, host domain
classify_start         in    1           classifier start, taken when
                                         ``classify_busy`` is low
classify_busy          in    1           classifier busy
cut_number             in    32          job number, valid with the start
patch_released         in    1           from the classifier: port B belongs to
                                         the export
export_address         out   10          port B address, ``32 v + u``
export_pixel           in    2 pixels    port B data of both views, three cycles
                                         after the address
result_valid/ready     in    1           result stream handshake, watched only
result_data            in    32          result word
result_last            in    1           last word of a result record
patch_valid/ready      both  1           patch stream toward the host path
patch_data             out   32          patch record word
patch_last             out   1           last word of a patch record
cfg_*                                    configuration port of the units
                                         interface
=====================  ====  ==========  =========================================

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesized alone with ``synth_ecp5 -nowidelut``, the unit takes 367 LUT4, 53
carry cells, 494 flip-flops and 3 EBR. Out of context at a target of 160 MHz it
reaches 186.9 and 190.0 MHz on seeds 1 and 2 (``make patch-ooc``, working tree
above 8af17b4). The worst path runs from the last store write through the store
state to the send counter on seed 1, and from a store block's output to its
register on seed 2. The port B address select adds 35 LUT4 and one flip-flop to
the classifier, which out of context with the same flow as ``make
classifier-ooc`` still reaches 174.6 and 174.0 MHz on seeds 1 and 3.

Verification
~~~~~~~~~~~~

``make patch-sim`` runs ``tb/units/patch_export/patch_export_tb.sv`` in
Verilator with the real classifier, the weights and patches of the classifier's
case generator and a result stream driven by the testbench, with the host's
``ready`` low one cycle in four. It checks every patch record's length, header,
job number and all 6,144 bytes against the patch written, by the offset rule
above, that it starts after its result record and that a word held while
``ready`` is low does not change. Every job's scores must equal the model's and
take 17,308 cycles, and no conv1 pixel may be in the fetch pipeline while the
patch is released. The cases are:

- four jobs in a row, with the next patch written during each job, other
  result records in between and job numbers up to 0xFFFFFFFE,
- a LATE result record before the release and one during the copy,
- export off at a job's start and on again during it,
- the host not ready through a whole job, which skips that job and keeps the
  record being sent,
- a result record held back past the next release, whose record gives way,
- the host not ready into the next job, whose copy starts late and ends before
  ``done``, and longer, whose copy is cut by ``done``,
- a core reset while sending, followed by a start in the first cycle after it,
  and a core reset while copying,
- RECORDS, SKIPPED and STATUS at the end.

The target then builds two planted copies of the unit, one with the bytes of
every word reversed and one that sends a record without waiting for its result
record, and requires each to fail on its own check. ``make patch-lint`` runs
Verilator's lint on the unit and the classifier and Yosys's read_slang on the
unit. The unit has not run four-state in Icarus. The top-level case
patch_export (``make -f mk/top.mk top-ci``) runs with export on and compares
every byte of both patches of each job with the model's ``patches.hex``.
