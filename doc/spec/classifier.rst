Classifier
==========

The classifier runs the network of the data path specification (section Network)
on one six-channel patch at a time and returns eight int32 scores and the class.
It is an 8x8 weight-stationary systolic array in the core clock (120 MHz) with
its own patch, weight, bias, accumulator and feature memories. Every object
takes exactly 17,308 cycles from ``start`` to ``done`` (144.2 us), which is 692
cycles inside the service bound of 18,000.

Array
-----

Each of the 64 processing elements holds one 8x8 signed multiplier (one
MULT18X18D), a registered product and a registered 19-bit partial sum. Rows take
eight reduction inputs and columns give eight output channels. Activations move
one element right each cycle and partial sums move one element down. Row ``r``
enters ``r`` cycles late, so that the partial sum of a pixel meets the pixel's
activation in every row. Column ``c`` leaves ``7 - c`` cycles late and is delayed
to line up with column 7. A partial sum of eight products of int8 values fits in
19 bits, because the largest product is 16,384. The unit has no other
multiplier.

The multipliers sit in three rows of DSP sites across the device, so an
element's multiplier can lie far from its chains. Both operands therefore pass
two registers on the way in and the product two on the way out, and the placer
can put one of each pair beside the multiplier. The activation copy is cleared
on cycles without a pixel, which keeps synthesis from merging it with the next
element's activation register. An element takes five cycles from its activation
register to its partial sum.

Each element has three weight registers:

=========  ==============================================================
Register   Use
=========  ==============================================================
travel     shifts down the column every cycle, carrying the next weights
shadow     takes the whole column's travel registers at once (capture)
weight     takes the shadow when the pass's first pixel arrives (swap)
=========  ==============================================================

A pass is one 8x8 weight tile streamed over a run of pixels. The eight weight
words of the next pass enter the top of the array in the last eight cycles of
the current pass, row 7 first, and column ``c`` is fed ``c`` cycles late. The
capture strobe follows the row 0 word, also ``c`` cycles late per column, and
the swap flag travels with the first pixel of the next pass. The element in row
``r`` and column ``c`` therefore changes its weight exactly when the pass's
wavefront reaches it, and passes follow each other without a gap.

The travel register is what lets a pass be as short as eight cycles. With the
shadow itself as the shift chain, a column could not shift until its row 7 had
swapped, and the next pass could swap only after the eight shifts, which is 15
cycles apart. The dense layer, whose passes hold one pixel, would then take
1,024 cycles instead of 512.

Dataflow
--------

Every layer is computed as a sequence of passes. A pass adds one reduction group
of eight inputs for one group of eight output channels, and the accumulator RAM
keeps each pixel's int32 sum between the passes of a group. The first pass of a
group adds the bias instead of the stored sum. The last pass rounds, shifts,
saturates, applies ReLU and pools, and writes the feature RAM.

=====  ====================================  =====  ======  ======  ======  ======
Layer  Reduction group of a pass             Steps  Groups  Pixels  Period  Cycles
=====  ====================================  =====  ======  ======  ======  ======
conv1  eight of the 54 (channel, tap) pairs  7      2       512     512     7,168
conv2  eight channels at one tap             9      2       256     256     4,608
conv3  eight channels at one tap             18     4       64      64      4,608
conv4  eight channels                        4      4       16      16      256
dense  eight channels of one conv4 pixel     64     1       1       8       512
=====  ====================================  =====  ======  ======  ======  ======

Steps are the passes of one group and groups are the output channel groups,
except in conv1, whose two groups are strips of 16 output rows that share the
eight output channels. The strips keep the accumulator RAM at 512 pixels.

In conv1, reduction index ``i = 6 t + ch`` covers tap ``t = 3 ky + kx`` and
channel ``ch``, and step ``g`` takes indices ``8g`` to ``8g + 7``. Indices 54
and 55 are zero. A step spans at most two taps, so each pixel reads the patch RAM
at two positions, through both ports of the buffer's banks. In conv3, step
``s`` is channel group ``s mod 2`` at tap ``s / 2``. In the dense layer, step
``s`` is channel group ``s / 16`` at conv4 pixel ``s mod 16`` in Morton order.

Pixels stream in Morton order: pixel ``n`` of a map has ``x`` in the even bits
of ``n`` and ``y`` in the odd bits. Four consecutive outputs therefore form one
2x2 pooling block, the pooled map comes out in Morton order too, and no line
buffer is needed. A pixel outside the map reads as activation 0, and a patch
byte ``p`` enters as ``p - 128`` (its top bit inverted).

Memories
--------

==============  ================================  ==========================  ===
Memory          Organization                      Ports                       EBR
==============  ================================  ==========================  ===
Patch RAM       4 banks of 1,024 x 24 bits        A write or read, B read     8
Weight RAM      12 blocks of 512 x 32 bits        simple dual port            12
Bias RAM        256 x 32 bits                     simple dual port            1
Accumulator     512 x 256 bits                    simple dual port            8
Feature RAM     512 x 64 bits                     simple dual port            2
Total                                                                         31
==============  ================================  ==========================  ===

The patch RAM has one bank per view and buffer. A cutter's write of pixel
``(v, u)`` goes to address ``32 v + u`` through port A of its view's bank in the
write buffer. While a job runs, port A of the read buffer's banks is taken from
the cutters and carries the array's first read. A write to that buffer is dropped
and sets the collision status bit. Only conv1 reads the patch, so the classifier
raises ``patch_released`` at the first conv2 pixel, and from then until ``done``
port B of the read buffer's banks takes ``export_address`` and returns both
views' pixels on ``export_pixel`` for the patch export (the Results section,
Patch export format). The weight RAM holds both banks, bank ``b``
at words ``1416 b`` to ``1416 b + 1415``, as six blocks of 512 words for each
32-bit half. Every block output is registered before the block is selected,
because a block RAM output without its own register leaves too little of the
cycle for a select. The bias RAM holds bank ``b`` at
``128 b`` to ``128 b + 95``. The accumulator keeps eight int32 lanes per pixel of
a strip or map.

The feature RAM holds the outputs of conv1 to conv4, eight channels per word,
with byte ``c`` of a word in group ``g`` being channel ``8 g + c``:

==========  ===================  ================================
Words       Layer output         Address of pixel (y, x), group g
==========  ===================  ================================
0-255       conv1, 16x16x8       morton(y, x)
256-383     conv2, 8x8x16        256 + 64 g + morton(y, x)
384-447     conv3, 4x4x32        384 + 16 g + morton(y, x)
448-511     conv4, 4x4x32        448 + 16 g + morton(y, x)
==========  ===================  ================================

Weight memory map and host load format
--------------------------------------

The weights of pass ``p`` are words ``8 p`` to ``8 p + 7``, one word per row,
and byte ``c`` of word ``8 p + r`` is the weight of row ``r`` and column ``c``.
The two conv1 strips use the same seven passes. ``W[o][i][ky][kx]`` is a
convolution's weight and ``D[k][f]`` the dense weight.

=====  =========================  ===================================================
Layer  Pass ``p``                 Weight of row ``r``, column ``c``
=====  =========================  ===================================================
conv1  ``g``                      ``W[c][i mod 6][t / 3][t mod 3]`` with
                                  ``i = 8g + r`` and ``t = i / 6``, 0 for ``i >= 54``
conv2  ``7 + 9 go + t``           ``W[8 go + c][r][t / 3][t mod 3]``
conv3  ``25 + 18 go + 2 t + cg``  ``W[8 go + c][8 cg + r][t / 3][t mod 3]``
conv4  ``97 + 4 go + cg``         ``W[8 go + c][8 cg + r][0][0]``
dense  ``113 + 16 cg + m``        ``D[c][16 (8 cg + r) + 4 y + x]``, with ``(y, x)``
                                  the Morton position ``m``
=====  =========================  ===================================================

Here ``go`` is the output group, ``cg`` the input channel group and ``t`` the
tap. The 177 passes fill 1,416 words. The host writes a word as two 32-bit
registers: register ``0x1000 + 2 w`` holds columns 0 to 3 of word ``w`` and
``0x1000 + 2 w + 1`` columns 4 to 7, column ``c`` in bits ``8 (c mod 4) + 7``
to ``8 (c mod 4)``. Bias ``j`` of a layer is register ``0x0100 + base + j`` with
base 0 for conv1, 8 for conv2, 24 for conv3, 56 for conv4 and 88 for the dense
layer. A full bank is 2,832 weight, 96 bias and 4 shift writes.

Every table write goes to the inactive bank. To change the network you write the
inactive bank, then write 1 to bit 0 of CONTROL. The switch takes effect at the
next job start, and STATUS bit 1 stays set until then. Do not write the tables
while the switch is pending, because those writes would land in the bank that
the next job uses.

Cycle count
-----------

The sequencer runs a fixed schedule of periods, so the count does not depend on
the data. A period is the pass's pixel count, but at least eight cycles, and the
last pass of each convolution layer is stretched by a gap of 30 cycles. The
weights of each pass are fetched in the last eight cycles of the period before
it, and a lead period of eight cycles fetches the first pass. The passes take
17,152 cycles, 512 fewer than with a 16-cycle dense pass, and the lead, the gaps
and the pipeline add 156.

==========================================  ======
Interval                                    Cycles
==========================================  ======
``start`` to the first sequencer output     3
lead period                                 8
conv1, 14 periods of 512                    7,168
conv2, 18 periods of 256                    4,608
conv3, 72 periods of 64                     4,608
conv4, 16 periods of 16                     256
four layer gaps of 30                       120
dense, 63 periods of 8 before the last      504
last dense pixel to ``done``                33
Total                                       17,308
==========================================  ======

A pixel issued by the sequencer in cycle ``n`` passes these stages:

======================================  ==================
Stage                                   Cycle
======================================  ==================
tap positions, RAM addresses            n + 1, n + 2
RAM data, registered, buffer selected   n + 3 to n + 5
array input                             n + 6
activation in row ``r``, column ``c``   n + 7 + r + c
partial sum of row ``r``, column ``c``  n + 12 + r + c
aligned column outputs                  n + 26
accumulated sum, written back           n + 27
rounded, coarse shift, fine shift       n + 28 to n + 30
clamped, pooled and registered          n + 31, n + 32
feature RAM written                     end of n + 32
scores                                  n + 28
argmax, two cycles a level              n + 29 to n + 32
``done``                                n + 33
======================================  ==================

The gap follows from these stages. The last word of a layer is written at the
end of cycle ``L + 32`` for its last pixel ``L``, and the next layer's first
read takes its address at the end of cycle ``F + 2``, so ``F`` must be at least
``L + 31``. That is a period of the pass's pixel count plus 30. A partial sum is
read back ``N - 3`` cycles after it was written in a pass of ``N`` pixels, and
every pass with more than one pixel has at least 16. The biases of a group are
loaded into eight registers during cycles ``n + 1`` to ``n + 10`` of its first
pixel, and the previous group's first pass left the accumulator stage at least
25 cycles before. The smoke testbench asserts all three rules on every cycle.
With a gap of 0 the schedule still passes them (17,187 cycles), because the
first reads of a layer fall on words written early. The gap is kept because it
holds by construction, and it costs 120 of the 813 cycles that would otherwise
be left.

Requantization
--------------

On the last pass of a convolution group, each lane computes
``(acc + 2^(s-1)) >> s`` in 33 bits with the layer's shift ``s`` (``acc`` for
``s = 0``), shifts by ``s`` in two steps of four and one, and clamps to 0 to
127, which is saturation followed by ReLU. The pool keeps the running maximum
of four consecutive pixels. The dense sums are the scores. The argmax compares
neighbours in three levels and keeps the lower index on a tie.

Ports
-----

=======================  ===  =======================================================
Port                     Dir  Meaning
=======================  ===  =======================================================
``clock``                in   core clock
``reset``                in   core domain reset, synchronous
``config_reset``         in   power-on reset of the registers
``patch_write_enable``   in   per view, one pixel written this cycle
``patch_write_buffer``   in   per view, buffer 0 or 1
``patch_write_row``      in   per view, ``v`` (0 to 31)
``patch_write_column``   in   per view, ``u`` (0 to 31)
``patch_write_pixel``    in   per view, ``sorter_pkg::pixel_t``
``start``                in   one-cycle pulse, accepted when ``busy`` is low
``start_buffer``         in   buffer read by the job, sampled with ``start``
``busy``                 out  from the cycle after ``start`` to ``done``
``done``                 out  one-cycle pulse at the end of a job
``scores``               out  eight int32 scores, valid from ``done`` to the next
``class_index``          out  class, valid from ``done`` to the next
``cfg_*``                     configuration port, acknowledged three cycles later
=======================  ===  =======================================================

Channel ``c`` of view ``V`` is patch channel ``3 V + c``, with red in the low
byte of the pixel.

Registers
---------

=============  ===========  ======  ===================================================
Address        Name         Access  Meaning
=============  ===========  ======  ===================================================
0x0000         CONTROL      W       bit 0 switches banks at the next start, bit 1
                                    clears the sticky STATUS bits
0x0001         STATUS       R       bit 0 active bank, 1 switch pending, 2 busy,
                                    3 patch write collision, 4 start while busy
0x0002         JOB_CYCLES   R       cycles from ``start`` to ``done`` of the last job
0x0003         JOB_COUNT    R       jobs finished since power-on
0x0010-0x0013  SHIFT        RW      shift of conv1 to conv4, bits 4:0, inactive bank
0x0100-0x015F  BIAS         W       biases, inactive bank
0x1000-0x1B0F  WEIGHT       W       weight halves, inactive bank
=============  ===========  ======  ===================================================

The unit decodes bits 12:0 of ``cfg_address`` and ignores the core domain's
unit select in bits 15:13. A read is registered and decoded before the selected
register is taken, and SHIFT reads the bank that is inactive two cycles after the
request. Reads of the write-only tables and of unknown
addresses return 0.

Resets and errors
-----------------

A core reset ends a running job at once, without ``done``, and clears
``scores`` and ``class_index``. While ``reset`` is high the unit ignores
``start``, patch writes and the configuration port, which gives no acknowledge. Nothing in the memories is cleared, so weights, biases and
buffered patches survive a core reset, and a ``start`` in the first cycle after
release is accepted. The power-on reset clears the active bank to 0, the pending
switch, the shifts, the sticky bits and both counters.

A ``start`` while ``busy`` is ignored and sets STATUS bit 4. A patch write to
the buffer being read is dropped and sets STATUS bit 3.

Verification
------------

``make classifier-sim`` generates weights and patches, runs the unit testbench in
Verilator and compares the eight scores and the class of every job with the
reference model's ``balasore_model.network`` (the testbench's own NumPy version
of the arithmetic is used when the model is absent). It runs 14 jobs on two
weight sets. The first is the network under ``tests/cases/network``. The
second has full-range random weights, conv4 at shift 0 and dense biases close
to 2^30, and the model's ``Network`` class computes its scores as well. The
patches are random, all 0, all 128, all 255 and a ramp. The second set is loaded
during a running job, with the core domain's unit select in the address, and
the next patch is written into the other buffer while each job runs. The testbench also checks the cycle count
and JOB_CYCLES against 17,308, a start while busy, and a core reset in mid-job
followed by a start in the first cycle after release. It then repeats the run
with one expected score altered and requires that run to fail.

``make classifier-sim-icarus`` runs the first job and the reset case four-state
in Icarus, which takes about ten minutes, and also checks that no control output
is unknown after reset. ``make classifier-lint`` runs Verilator's lint and
Yosys's read_slang.
``make classifier-ooc`` places and routes the unit out of context on three
seeds. The results are recorded in the classifier's out-of-context run record.
