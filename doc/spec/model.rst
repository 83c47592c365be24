Reference model
===============

The reference model is the Python package ``balasore_model`` under ``model/``.
It computes every rule of the data path and scheduling sections, from the raw
camera pixel to the valve command, with Python integers and NumPy int64 arrays.
Floating point appears only in the scene generator and in the generator of the
constant sine table, whose output is committed. The testbench compares the
design with the files that the model writes for a scene.

Running the model
-----------------

You write the expected files of every short scene with::

    python3 scripts/gen_expected.py --all

Each scene under ``tests/cases/scenes/`` gets its own folder under
``build/model/``. ``--full`` adds the two full-length load scenes, and a scene
file given by name is run alone. ``--case NAME`` runs a top-level case of
``tb/top/cases/cases.json`` with its crop, settings and domain resets (Reset
events). The script prints each scene's jobs, causes and lost objects as it
goes.

========================  ================================  ==================
Case                      Size                              Run and write time
========================  ================================  ==================
short review scene        100 to 1,040 lines, 1 to 41 objs  1 to 2 s
full-length load scene    25,000 lines, about 3,500 objs    about 3 min
========================  ================================  ==================

From Python you set ``PYTHONPATH=model`` and call the chain directly:

.. code-block:: python

    from balasore_model.scene import Scene
    from balasore_model.system import Config, run_scene

    result = run_scene(Scene.load("tests/cases/scenes/bean_45.json"), Config())
    print(result.summary())
    result.write_expected("build/model/bean_45")

``Config`` holds the register settings (skew window, minimum area, thresholds,
column windows, cut, array and command bounds, line period, valve table and
default action). By default the backgrounds and flat-field words come from the
scene, and the network from ``tests/cases/network/``.

==========  ===============================================================
Module      Contents
==========  ===============================================================
flatfield   ``correct``, ``pack_coefficient``
threshold   ``object_mask``
labeler     ``Labeler`` (``push_line``, ``lose``, ``release``, ``flush``), ``label_image``
records     ``ObjectRecord`` with ``pack`` and ``unpack``, record messages
geometry    ``centroid_angle``, ``cordic_half_angle``
linestore   ``pack_line``, ``unpack_line``, ``word_address``, ``sample_words``
cutter      ``sine_table``, ``cut_patch``
network     ``Network`` (``load``, ``run``, ``layer_outputs``), ``generate``, ``mac_count``
pairing     ``Pairing`` (``add``, ``advance``, ``set_lost``, ``trigger``, ``settle``), ``Job``
scheduler   ``Scheduler`` (``admit``, ``clump_limit``)
scene       ``Scene`` (``generate``, ``load``, ``raw_line``, ``truth``)
resets      ``Reset``, ``parse_resets``, ``ResetError``, the timing bounds
system      ``run_scene`` (with ``resets``), ``write_expected``
==========  ===============================================================

You run the model's own smoke tests, and the tests of the model written from
this specification, with ``python3 -m pytest tests/model -q``.

Network
-------

The weights are drawn in layer order from NumPy's default generator with seed
1,052,672. Weights are uniform over -128 to 127. Biases are uniform over
-8,192 to 8,192 for the convolution layers and -32,768 to 32,768 for the dense
layer. The shifts are then calibrated on the patches of the pairs in the scene
``Scene.generate(seed, 1500)`` (182 patches). Layer by layer, with the shifts of
the earlier layers already fixed, the shift is the smallest one at which the
99th percentile of the layer's positive accumulators, rounded and shifted, is at
most 127. On the calibration patches this gives the shifts below, with about a
third to a half of the outputs zero after ReLU and under 0.3% saturated.

=======  =====  ==================  ================
Layer    Shift  Weights             Biases
=======  =====  ==================  ================
conv1    10     ``conv1_weights``   ``conv1_biases``
conv2    9      ``conv2_weights``   ``conv2_biases``
conv3    10     ``conv3_weights``   ``conv3_biases``
conv4    8      ``conv4_weights``   ``conv4_biases``
dense    none   ``dense_weights``   ``dense_biases``
=======  =====  ==================  ================

Each table is a ``.hex`` file in ``tests/cases/network/`` that ``$readmemh``
reads directly. A weight file holds one two's complement byte a line in the
specification's weight order, and a bias file one 32-bit word a line.
``network.json`` gives the seed, the shapes, the shifts, the calibration rule
and the MAC count of every layer. The quarter-wave sine table of the cutter is
in ``model/tables/sine_quarter.hex``, one 16-bit entry a line for ``j`` from 0
to 1,024.

You regenerate both with ``scripts/gen_expected.py --network --tables``.
``--check`` regenerates them in a scratch folder and fails unless every file is
equal to the committed one. Any change to the labeler, pairing, cutter or scene
generator can change the calibration patches, so run ``--check`` after such a
change.

Scenes
------

A scene is a number of trigger lines seen by both views. Each object is a mask
placed by its last line in view A and its columns. View B sees the mask with
mirrored columns (``x' = 2047 - x``), in its own color, ending ``skew`` lines
after view A (negative for earlier). Backgrounds are uniform and noise-free
unless ``noise`` is given. The lighting of a view darkens the line toward both
ends by ``falloff`` (a parabola) and adds a dark ``offset``. The flat-field words
of the scene then undo it.

A hand-built scene file is JSON with these keys:

==============  ==========================================================
Key             Meaning
==============  ==========================================================
title           one line describing the case
lines           number of trigger lines
first_line      line number of the first line (default 0)
first_slot      ring slot of the first line (default 0)
backgrounds     raw background color of view A and view B
lighting        per view ``falloff`` (0 to 0.49) and ``offset`` (0 to 15)
noise           standard deviation of added pixel noise (default 0)
bad_lines       per view, line indices whose LVAL has the wrong length
missing_lines   per view, line indices without LVAL
losses          ``[view, first lost index, first index after release]``
resets          domain resets, as in Reset events
objects         list of objects, keys below
==============  ==========================================================

An object has ``shape``, its shape's parameters, ``last`` (line index of its
last line in view A), one of ``xmin``, ``xmax`` or ``center_x`` for its columns
in view A, ``colors`` (two RGB triples) and an optional ``skew``. Angles are in
degrees from +x toward later lines, and ``offset_x`` and ``offset_y`` move the
shape's centre by a fraction of a pixel.

==========  ===================================================================
Shape       Parameters
==========  ===================================================================
box         ``lines``, ``columns`` (exact axis-aligned rectangle)
rectangle   ``length``, ``width``, ``angle`` (``bar`` is the same shape)
ellipse     ``length``, ``width``, ``angle``
bean        ``length``, ``width``, ``angle`` (ellipse with a bite in one side)
blob        ``radius``, ``irregularity``, ``blob_seed``, ``angle``
disc        ``radius`` (integer, symmetric, so its record is ROUND)
comb        ``teeth``, ``pitch``, ``tooth_lines``, ``spine_lines``
staircase   ``steps``, ``step_width``, ``step_lines``, ``direction``
==========  ===================================================================

A file with the key ``generate`` instead holds the arguments of
``Scene.generate``. The load model draws, for every line, a Poisson number of
objects ending on it with mean ``rate / 25,000`` (0.14 at 3,500 objects a
second). A burst multiplies the rate by 1.5 for 250 lines (10 ms). A clump puts
``N`` ellipses side by side, all ending on one line. Shapes, sizes, angles and
colors are drawn from the seed, and every object is kept at least 3 pixels
from every other in both views so that the ground truth counts objects exactly.
An object that finds no free place in 50 draws is dropped and counted. The
last 40 lines stay empty so that every record settles.

Expected files
--------------

``write_expected`` writes these files. Every item is a hex number on its own line
and the first line is a ``//`` comment naming the generator, which ``$readmemh``
skips.

======================  ========  ==================================================
File                    Digits    Item
======================  ========  ==================================================
settings.hex            8         register settings in the order below
coefficients_a/b.hex    9         flat-field word of pixel 0 to 2,047
background_a/b.hex      6         raw background pixel 0 to 2,047
camera_a/b.hex          9         camera stimulus word
channel_a/b.hex         124       ``record_message_t`` in channel order
jobs.hex                80        one job in the order pairing forms them
commands.hex            28        COMMAND payload of each job, in job order
patches.hex             2         6,144 patch bytes of each cut job, in job order
results.hex             8         52 words of each job's result record, in job order
scores.hex              8         eight class scores of each cut job
summary.json                      counts, counters and reset outcomes, below
truth.json                        ground truth of every scene object
======================  ========  ==================================================

A pixel is packed with red in bits 7:0, green in 15:8 and blue in 23:16.

The camera stimulus gives, for each trigger line in order, a control word and,
for a good line, the pixels that differ from the background line:

=========  ======  ==========================================================
Word       Bits    Meaning
=========  ======  ==========================================================
control    35      0
           34:32   0 good line, 1 bad line, 2 missing line, 3 camera lost,
                   4 end of scene
           23:0    line number
pixel      35      1
           34:24   column ``x``
           23:0    raw pixel
=========  ======  ==========================================================

The settings are one 32-bit word each: first line, first slot, number of lines,
skew window, minimum area, threshold of view A and of view B, corrected
background of view A and of view B (packed pixels), ``x_low`` and ``x_high`` of
view A, then of view B, cut bound, array bound, command margin, line period,
default action, then the valve table entries 0 to 7.

An object message carries the object's last line in its line field. A
LINE_DONE message follows the records of its line. An ABORT message marks the
first line of a loss, and its line field is not compared.

=========  =======  =========================================================
Job field  Bits     Meaning
=========  =======  =========================================================
number     319:288  job number, from 0 in the order pairing forms them
step       287:264  line ``n`` whose completion settled the job
cause      263:260  final cause, 0 when classified
class      259:256  winning class, 15 when not classified
action     255:248  action of the command
half mask  247:246  bar halves covered
flags      245:238  both records' flags ORed
has_a      237      the job has a record of view A
has_b      236      the job has a record of view B
a_first    235:212  view A record's first line
a_last     211:188  view A record's last line
a_xmin     187:177  view A record's ``xmin``
a_xmax     176:166  view A record's ``xmax``
b_first    165:142  view B record's first line
b_last     141:118  view B record's last line
b_xmin     117:107  view B record's ``xmin``, not mirrored
b_xmax     106:96   view B record's ``xmax``, not mirrored
deadline   95:64    ``D``
cut_start  63:32    projected start of the cut, 0 when not admitted
finish     31:0     projected end of classification, 0 when not admitted
=========  =======  =========================================================

Times are in core cycles from the trigger of the scene's first line, modulo
2^32, with one trigger every line period. The testbench checks every admitted
job's real finish against ``finish`` and every command against ``D``.

A COMMAND payload is 14 bytes, the first byte in the least significant bits:
object id (2 bytes), action, half mask, ``xmin`` (2), ``xmax`` (2), first line
(3) and last line (3). The order of commands on a link depends on when each
classification ends, so the testbench matches commands to jobs by object id.
Patch bytes are at offset ``1024 c + 32 v + u`` within a job, and scores are
two's complement in class order.

Reset events
------------

You give the model domain resets as entries ``{"domain": d, "at": a, "lines":
n}``, where ``a`` is a scene line index and ``n`` at least 1. ``run_scene`` takes
them as ``resets``, a scene file under the key ``resets``, and a top-level case
under the same key, which ``gen_expected.model_resets`` turns into the model's
events. A camera domain entry may add ``relock``, the lines from the release to
the first line the receiver delivers again. For a top-level case it is the
case's ``relock_lines``. The domains are cam_a, cam_b, sram, core and rx. The
host domain is reset only at power on, and the model refuses a host reset, as
it refuses two resets whose lines overlap.

A reset at line ``a`` for ``n`` lines is asserted within the first 3,000 core
cycles (25 us) after the trigger ``T(a)`` and released within the first 3,000
cycles after ``T(a + n)``. The testbench must keep both edges in these windows.
The model does not know where in its window an edge falls, so it predicts an
outcome only from the bounds below, in core cycles at the default line period
of 4,800 cycles. Where an object's outcome depends on the position of an edge
inside its window, ``run_scene`` stops with a ``ResetError`` that names the
reset and the object, and the case must move one of them.

==================================================  ====================  ======================
Event                                               Earliest              Latest
==================================================  ====================  ======================
record of an object ending on line ``L`` at core    ``T(L + 1) + 4,200``  ``T(L + 1) + 12,600``
step ``k`` formed (``j`` jobs)                      ``T(k + 1) + 4,200``  ``T(k) + 12,600 +
                                                                          178 j + 340``
line ``k`` written into its line FIFO               ``T(k) + 35.1 us``    ``T(k) + 69.4 us``
cut of a job of step ``k`` starts                   ``T(k + 3)``          ``max(S(j), F(j - 2))
                                                                          + 200``
cut ends                                            start + 6,554         ``max(E(j), F(j - 1))``
classification ends                                 cut end + 17,000      ``F(j)``
default decided                                     step formed           ``max(formed,
                                                                          T(n' + 3)) + 300``
command of a classified job on the pin              decided               decided + 981
default command on the pin                          decided               decided + 32 + 684
                                                                          (q + 1) + 264 lines
result record taken by the host path                decided               decided + 2,400
==================================================  ====================  ======================

``S``, ``E`` and ``F`` are the projected times of Admission. A cut takes at
least 8,192 SRAM cycles when both views cut, and 4,146 core cycles for a view
that cuts alone because the other failed its line check. ``n'`` is the step of
the latest job ahead of it in admission order that waits for its trigger. ``q``
counts the commands of the same link decided within two line periods before
it, and a frame of ``q + 1`` commands spans ``2 + 684 (q + 1) / 4,800`` LINE
frames.

==========  ====================================================================
Reset of    Outcome in the model
==========  ====================================================================
cam_a,      The view loses lines ``a - 1`` to ``a + n + relock - 1``. Line
cam_b       ``a - 1`` is lost because the receiver is still forwarding it when the
            edge arrives. Objects open at line ``a - 1`` are discarded, the other
            view's lone records of steps ``a - 1`` to ``a + n - 1`` get
            VIEW_LOST, and the labeler's RECORDS and NOISE count again from the
            release. A job whose cut starts after the view's run restarts, with
            a record of the view that starts before it, ends LINE_STORE.
sram        Lines ``a - 1`` (cut) and ``a`` to ``a + n - 1`` (dropped whole) are
            not stored in either view, and each line writer counts one line in
            ABORTED and ``n`` in DROPPED. A job whose cut overlaps the reset, or
            starts while it lasts, ends ABORTED in both cutters. A job whose cut
            starts after the release and which has a record starting before the
            view's first committed line after the release (normally ``a + n``)
            ends LINE_STORE in that view's cutter.
core        Records of objects ending on line ``a - 4`` or earlier have reached
            the core, those ending on ``a - 1`` or later wait in the labelers and
            are delivered after the release. Steps up to ``a - 3`` are formed
            before the reset. Each record still in a pending table and each
            formed job whose command has not begun counts one in LOST_OBJECTS.
            A job decided before the reset is in the cause counters and its
            result record reaches the host, even when its command had not begun.
            Jobs are numbered from 0 again after the release, and a job whose
            deadline line is not after ``a + n`` gets deadline 0 and, without an
            earlier cause, LATE.
rx          No object outcome changes.
==========  ====================================================================

The model refuses these cases, because their outcome depends on where an edge
falls:

- a core reset with a record ending on line ``a - 3`` or ``a - 2``, a job at
  step ``a - 2``, or a job formed, decided, commanded or reported within the
  edge window,
- a camera reset with a record of its view ending on line ``a - 3``, object
  pixels of its view on a line from ``a + n`` to ``a + n + relock`` that the
  scene does not already mark lost, or a lone record of the other view settling
  at step ``a - 2`` or at a step from ``a + n`` to ``a + n + relock``,
- an sram reset with a cut that may or may not overlap it, and a camera reset
  with a cut that may start before or after the view's run restarts,
- a job after a core reset that forms from the records held back by the reset
  after the trigger of its line ``n + 3``.

A camera reset need not also be given as a scene loss. When a case gives both,
as the top-level runner does to blank the camera stimulus from line ``a``, the
loss of the reset includes the scene's.

``results.hex``, ``jobs.hex``, ``commands.hex``, ``patches.hex`` and
``scores.hex`` hold only the jobs whose result record reaches the host, in the
order they were formed, so their numbering starts again after each core reset.
``summary.json`` adds these keys:

=================  =============================================================
Key                Meaning
=================  =============================================================
causes             the cause counters, every job decided, lost ones included
lost_objects       LOST_OBJECTS at the end of the scene
no_command         indices into ``jobs.hex`` of jobs whose command never begins
counters           LOST_OBJECTS, RESULT_DROPPED, the classifier's finished jobs,
                   CUTTER_ABORTED and CUTTER_LINE_STORE per view, the line
                   writers' reset-caused DROPPED and ABORTED per view, RECORDS
                   and NOISE since the view's last camera reset, and the
                   commands begun on each link
resets             per reset its lines, lost lines and lost objects
unsettled          records still pending when the scene ends
=================  =============================================================

The model gives no figure for the SRAM controller's own drop counters, whose
split between the line writer and the controller depends on the word a
camera reset cuts, for the receivers' counters or for the host path's frame
counters after an rx reset.

Limits of the model
-------------------

The model has no table sizes or queue depth. It therefore never produces
OVERFLOW or QUEUE_FULL. It gives ABORTED only for a cut that an sram reset
interrupts, and LINE_STORE only when a line that a job needs has been
overwritten, was bad or was lost to a reset, or when a reset restarted the
view's run before the job's first line.

A view counts as lost exactly from the first lost line of the scene to its first
LINE_DONE marker after release. The clock-loss detection window is not
modeled, so loss cases are compared with the loss applied at those line
boundaries. For the lag rule of Pairing, the model takes the trigger count to
be line ``n + 1`` while it handles the markers of line ``n``. ``Labeler.lose()``
returns the objects open at the loss as TRUNCATED records so that a test can
see them, and ``run_scene`` discards them as the reset rules require.

The stimulus and the expected files of the load scenes are large (about 100
and 50 MB for the camera and patch files) and are only written under
``build/``.
