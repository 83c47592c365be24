Deadlines and scheduling
========================

Time base
---------

The core clock counts a free-running 32-bit time in core cycles (120 MHz) and
stamps every line trigger with it. ``T(n)`` is the time of the trigger of line
``n``. Times wrap every 35.8 s and are compared in serial arithmetic modulo 2^32,
which is safe because no two compared times are more than 2^31 cycles apart.
An object whose last line is ``L`` must have its valve command on the link
by its deadline ``D = T(L) + 480,000`` cycles (4 ms). For a pair, ``L`` is the
last line of view A's record, which settles the pair. For an unpaired record it
is the record's own last line. A command is on the link when the first bit of
its frame leaves the valve data pin.

Admission
---------

Jobs are admitted in the order the pairing step forms them. Only a pair without
a cause is admitted. A job that already has a cause from pairing or from its
records' flags gets its default at once and does not move the projected times.
Admission is decided from projected times, not measured ones, so that the
outcome is a function of the line times alone and the reference model predicts
it exactly. A job is cut, then
classified, and the patch RAM's two buffers let the next job be cut while the
array classifies the current one. When both views have completed line ``n``, the
jobs formed at that step are admitted in order with

- ``cut_start = max(T(n + 3), cut_end of the previous admitted job)``
- ``cut_end = cut_start + K``
- ``finish = max(cut_end, finish of the previous admitted job) + A``

where ``K`` is the cut bound register (default 7,200 cycles, 60 us) and ``A`` the
array bound register (default 18,000 cycles, 150 us). A job whose
``finish + C`` is later than ``D`` is not cut. It gets the default action with
cause LATE at once, and it does not move the projected times of later jobs.
``C`` is the command margin register (default 1,200 cycles), the longest time
from the end of classification to the first bit of the command on the valve
data pin. ``T(n + 3)`` is used because the LINE_DONE marker of line ``n``
reaches the core about 12,400 cycles (103 us) after ``T(n)``. The camera reads
line ``n`` out in 34.1 us, the receiver forwards a line once it is complete
(2,053 camera clocks), and the labeler's pass over it takes another 2,062. With
the 200 cycles of admission and the first step of the engine, the marker
therefore leaves about 11 us of the three line periods to the camera's own
delay from ExSync to the first pixel at 25 kHz, and about 6 us at the shortest
period that the trigger generator allows (4,608 cycles). The camera model
starts its readout 1 us after ExSync.

The RTL must always finish a job no later than its projected ``finish``. A
testbench assertion checks every job against its projection, so the
projection is a proven bound and not an estimate. A result that still arrives
after its default was sent is discarded and counted as a late result.

Default action
--------------

Every object ends in exactly one valve command and one result record. The
default action register holds the action used for every default. Each cause has
its own 32-bit counter.

==========  =====  ===================================================
Cause       Code   When
==========  =====  ===================================================
CLASSIFIED  0      not a default, the class selected the action
UNPAIRED    1      no record of the other view overlapped
VIEW_LOST   2      the other view was lost or in reset
TRUNCATED   3      a record was cut short by a loss or reset
TOO_LONG    4      a record reached a 257th line
OVERFLOW    5      a labeler table was full while the object was open
LATE        6      the projected finish was past the deadline
LINE_STORE  7      a line the job needs is not in the line store
ABORTED     8      a reset aborted the job after it was admitted
QUEUE_FULL  9      the job queue was full
==========  =====  ===================================================

When several causes hold, the lowest code above 0 is reported.

Valve command
-------------

A job's bar columns are view A's ``xmin`` to ``xmax``. An unpaired record of
view B uses its mirrored columns. The command's first and last lines are those
of the same record. Jobs are numbered from 0 in the order pairing forms them, again
from 0 after a core reset, and a command's object id is that number modulo
65,536. The half mask has bit 0 set
when the columns reach 0 to 1,023 and bit 1 when they reach 1,024 to 2,047. The command is sent on
link 0 when bit 0 is set and on link 1 when bit 1 is set, and it is counted once.
The action comes from the eight-entry valve table indexed by the class, or is the
default action.

Load model
----------

The scene generator draws object end lines as a Poisson process from a fixed
seed, at 3,500 objects a second (0.14 a line at 25 kHz), with 10 ms bursts at
5,250 a second. The clump limit is the largest number of objects ending on one
line that all meet their deadlines, ``floor((480,000 - F - K - C) / A)``, with
``F = T(n + 3) - T(L) = (W + 4)`` line periods the fixed latency of pairing. At
the default settings ``F`` is 57,600 cycles and the clump limit is 23.
