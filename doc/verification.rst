============
Verification
============

Board models
------------

The top-level testbench drives the real pins of ``balasore_top`` through models
of the parts around the FPGA: two Camera Link cameras, the line-store SRAM, two
valve boards and the two oscillators. The models are written from the
specification and from public data sheets, never from the RTL, so that a
misreading in a unit does not come back in its stimulus. They live in
``tb/models/`` and share the types of ``board_model_pkg``.

Every model uses ``timescale 1ps/1ps`` with real delays and compiles in
Verilator 5.046 (``--binary --timing``) and in Icarus 13 (``-g2012``). A model
never stops the simulation. It counts its own errors in ``errors`` and prints the
first 20, so your testbench must add the ``errors`` of every model to its
verdict. Status counters and queues are read by hierarchical reference, and
run-time controls are tasks that you call the same way.

========================  =========================================  =====================================
Model                     Pins of ``balasore_top``                   Checks
========================  =========================================  =====================================
``camera_link_source``    ``cam_*_clk``, ``cam_*_x``, ``cam_*_cc``,  ExSync width and rate, stimulus
                          ``cam_*_sertc``, ``cam_*_sertfg``          numbering
``nobl_sram``             ``sram_clk``, ``sram_a``, ``sram_we_n``,   setup, hold, clock widths, unknown
                          ``sram_ce_n``, ``sram_dq``                 inputs, bus contention
``valve_board_receiver``  ``valve*_clk``, ``valve*_data``            framing, CRC, frame types, half mask,
                                                                     setup, hold, bit rate
``board_clock_reset``     ``clk_core_osc``, ``clk_host_osc``         none
========================  =========================================  =====================================

Four-state checks (unknown inputs, a second driver on the SRAM bus) are exact only
in Icarus. Verilator is two-state, so there an unknown reads as 0 and two drivers
on one net resolve to their OR.

Camera Link source
~~~~~~~~~~~~~~~~~~

``camera_link_source`` is a base-configuration camera in external-trigger
line-scan mode. Each rising edge of ExSync on CC1 exposes one scene line. The
readout starts at the first pixel clock that is at least ``READOUT_DELAY_NS``
after the edge and at least ``BLANK_CLOCKS`` clocks after the previous LVAL
fell. LVAL is then high for exactly 2,048 clocks, one pixel a clock from pixel 0.
A trigger that arrives while two lines still wait for readout is ignored and
counted as an error, because it means that ExSync runs faster than the camera
can read out.

The pixel clock is 60 MHz offset by ``PPM_OFFSET`` and wanders as a sine of
amplitude ``DRIFT_PPM`` and period ``DRIFT_PERIOD_US``. Each clock carries seven
bit slots on every lane (420 Mb/s). Camera Link port A carries red, port B
green and port C blue, with the bit assignment of the *Camera Link
Specification* (version 2.0, section 4.1, "Bit Allocation for Base, Medium and
Full Configurations", and section 5.1, "Bit Assignments for Base
Configuration"). The serial order is that of the Channel Link transmitter in the
data sheet *DS90CR285/DS90CR286 +3.3V Rising Edge Data Strobe LVDS 28-Bit Channel
Link-66 MHz* (figure "28 Parallel TTL Data Inputs Mapped to LVDS Outputs"). Slot 0
is sent first and is ``data[6]`` of ``pf_lvds_rx71`` once the word is aligned.

=====  ========  ========  ========  ========  ========  ========  ========
Pair   Slot 0    Slot 1    Slot 2    Slot 3    Slot 4    Slot 5    Slot 6
=====  ========  ========  ========  ========  ========  ========  ========
X0     A5        A7        A4        A3        A2        A1        A0
X1     B4        B3        B7        B6        B2        B1        B0
X2     C3        C2        C1        C7        C6        C0        B5
X3     A6        DVAL      FVAL      LVAL      spare 0   C5        C4
clock  1         1         0         0         0         1         1
=====  ========  ========  ========  ========  ========  ========  ========

The clock therefore rises two slots before each word boundary. Each data pair is
delayed against the clock by its ``SKEW_X*_PS``, and a negative skew delays the
clock instead. Every pair is driven on both pins, the ``_n`` pin as the
complement of the ``_p`` pin.

The scene comes from the reference model's camera stimulus and background
files (``camera_a/b.hex`` and ``background_a/b.hex``, described in the
reference model section under "Expected files"). You load them with the
``STIMULUS_FILE`` and ``BACKGROUND_FILE`` parameters or with the
``load_stimulus`` task. The k-th ExSync edge after the scene is armed takes
stimulus line k, which starts from the background line and gets the pixel words
that follow its control word. The control code of the line decides what the pins
carry:

============  ===========================================================
Code          Camera output
============  ===========================================================
good          the line, LVAL high for 2,048 clocks
bad           the background line with the LVAL fault ``BAD_LINE``
missing       no LVAL for that trigger
camera lost   cable out from the first lost line, plugged back in for the
              last ``RECONNECT_LINES`` lost lines, which carry the background,
              but out for at least one line
end of scene  background lines from then on
============  ===========================================================

A trigger always consumes its stimulus line, even when the cable is out, so
every later line stays with its own trigger. Choose ``RECONNECT_LINES`` so that
the receiver relocks and its domain is released at the line where the scene
releases the view, because the reference model applies a loss exactly at the
scene's line boundaries. A testbench without stimulus files can push whole lines
into the pixel queue with ``push_pixel`` (2,048 calls a line). With neither
source, or before ``arm_scene`` when ``SCENE_ARMED`` is 0, the camera sends the
background line, or ``FILL_PIXEL`` when no background is loaded.

==================  ============  ================================================
Parameter           Default       Meaning
==================  ============  ================================================
PPM_OFFSET          0.0           pixel clock offset from 60 MHz, ppm
DRIFT_PPM           0.0           amplitude of the sine wander, ppm
DRIFT_PERIOD_US     20000.0       period of the wander
SKEW_X0..X3_PS      0.0           delay of each data pair behind the clock
DVAL_FOLLOWS_LVAL   0             0: DVAL always high, 1: DVAL equal to LVAL
FVAL_MODE           0             0: low, 1: high, 2: equal to LVAL
READOUT_DELAY_NS    1000.0        ExSync edge to the earliest first LVAL clock
LINE_PIXELS         2048          pixels a line
BLANK_CLOCKS        100           least LVAL-low clocks between two lines
LINE_LAG            0             1 reads exposure n out after trigger n + 1
STIMULUS_FILE       none          camera stimulus file loaded at time 0
BACKGROUND_FILE     none          background file loaded with it
SCENE_ARMED         1             0 holds the scene until ``arm_scene``
BAD_LINE            LINE_SHORT    LVAL fault of a bad stimulus line
RECONNECT_LINES     4             lost lines sent with the cable back in
FILL_PIXEL          0             pixel with no scene and no background
START_CONNECTED     1             0 starts with the cable out
IDLE_LEVEL          0             pins with the cable out: 0 low, 1 high, 2 Z
EXSYNC_MIN_HIGH_NS  100.0         least ExSync high time (assumed figure)
==================  ============  ================================================

A pixel is packed as in the reference model, red in bits 7:0, green in 15:8 and
blue in 23:16. With ``IDLE_LEVEL`` 2 a pulled cable leaves every input pair at Z,
which Icarus propagates as X into the receiver.

=======================================  ==============================================================
Task                                     Effect
=======================================  ==============================================================
``load_stimulus(stimulus, background)``  load the two stimulus files
``push_pixel(pixel)``                    append one pixel to the pixel queue
``arm_scene()``                          start the scene at the next ExSync edge
``set_frequency(ppm, wander, period)``   change the offset and the wander
``set_lane_skew(lane, ps)``              change the skew of one pair
``drop_next_line()``                     send no LVAL for the next line
``corrupt_next_line(kind)``              make the next LVAL 2,047 clocks (``LINE_SHORT``), 2,049 clocks
                                         with a fill pixel (``LINE_LONG``) or two runs of 1,024 around
                                         one low clock (``LINE_SPLIT``)
``pull_cable(us)``                       set the pins to the idle level, then restart after ``us``
``disconnect()``, ``connect()``          the same, without a time limit
``stop_clock(us)``                       freeze every pin at its level, then restart after ``us``
``set_loss_kind(stop)``                  serve the scene's lost lines with the clock stopped (1) or the
                                         cable pulled (0, the default)
``set_return_skew(lane, ps)``            give one pair this skew from the next return of the clock
=======================================  ==============================================================

A pull or a stop takes effect at the next pixel clock boundary. ``returns`` counts
the clock's returns and ``return_ps`` holds the time of the last one. The line being
read out is cut, the lines waiting for readout are lost, and ExSync edges during
the fault expose nothing. After the fault the clock restarts with a new phase.

``line_log`` holds one ``camera_line_t`` for every trigger in the order the
outcomes are known: the trigger index from 0, the outcome (``LINE_SENT``,
``LINE_DROPPED``, ``LINE_SHORT``, ``LINE_LONG``, ``LINE_SPLIT``, ``LINE_LOST``,
``LINE_CUT``), whether the pixels were background or fill, and the start of the
first LVAL clock in ps. ``triggers_seen``, ``lines_sent`` and ``scene_lines``
count ExSync edges, completed LVAL runs and stimulus lines taken.

The serial port sends queued bytes on SerTFG as 8N1 at the model's own bit time
and decodes SerTC at the same bit time, comparing every byte with the bytes that
the testbench expects (``serial_step``: ``bit_ns``, ``send``, ``send_bad_stop``,
``expect``, ``check``). The model leaves out CC2 to CC4, random jitter, cable attenuation and intersymbol
interference, exposure time, DVAL gaps inside a line, the inrush and start-up of
a camera powered over the cable, and any vendor behaviour on overtriggering. The
Channel Link serial order is taken from the data sheet and was not compared with
a real camera.

NoBL SRAM
~~~~~~~~~

``nobl_sram`` is a 2M x 36 pipelined SRAM with no-bus-latency (NoBL, ZBT-style)
operation and 2.5 V I/O, strapped as on the board: CEN_n, ADV/LD_n, BWa_n to
BWd_n and OE_n low, ZZ low and MODE for linear burst. Every rising edge of CLK
with CE_n low therefore loads a new address, a read when WE_n is high and a
write when it is low, and the burst mode never applies. Write data is taken at
the second rising edge after its address. Read data leaves after the first edge
after its address and is valid at the second, so both directions use the same
edge and the part itself needs no idle cycle between a read and a write. A read
of an address written in the cycle before returns the new data.

The output timing follows the data sheet window. DQ goes low-Z
``CLOCK_TO_LOW_Z_PS`` after the first edge, carries valid data from
``CLOCK_TO_OUTPUT_PS`` after it until ``OUTPUT_HOLD_PS`` after the second edge,
and goes high-Z ``CLOCK_TO_HIGH_Z_PS`` after the second edge unless the next
cycle is a read too. Outside the valid window but inside the low-Z window the
model owns the bus and leaves it undriven, so a capture there sees Z (X in
Icarus, 0 in Verilator) and any other value there is contention.

The timing defaults below are assumed figures, typical of a 167 MHz speed grade,
and must be replaced by the figures of the part on the board. One ``SETUP_PS``
and one ``HOLD_PS`` apply to A, WE_n, CE_n and DQ.

====================  =======  ======  ========================================
Parameter             Default  Symbol  Meaning
====================  =======  ======  ========================================
INIT                  "x"              initial content: "x", "pattern" or "zero"
CYCLE_MIN_PS          6000     tCYC    least clock period, assumed
CLOCK_HIGH_MIN_PS     2200     tCH     least clock high time, assumed
CLOCK_LOW_MIN_PS      2200     tCL     least clock low time, assumed
SETUP_PS              1500     tS      input setup to CLK, assumed
HOLD_PS               500      tH      input hold after CLK, assumed
CLOCK_TO_OUTPUT_PS    3500     tCO     CLK to valid data, assumed
OUTPUT_HOLD_PS        1500     tDOH    data hold after CLK, assumed
CLOCK_TO_LOW_Z_PS     1500     tCLZ    CLK to low-Z, assumed
CLOCK_TO_HIGH_Z_PS    3000     tCHZ    CLK to high-Z, assumed
BOARD_DELAY_PS        0                extra delay of read data to the FPGA pins
CHECK_TIMING          1                0 turns off the setup, hold and clock checks
====================  =======  ======  ========================================

The pattern content of word ``a`` is ``{15'h5A5A, a}``. The model checks the
setup and hold of A and WE_n at every selected edge, of CE_n at every edge and
of DQ at every write data edge, the clock period and both pulse widths, an
unknown CE_n at any edge, an unknown A or WE_n at a selected edge and unknown
write data. ``reads`` and ``writes`` count the operations, and ``memory`` can be
read and written by hierarchical reference.

Note that at the assumed figures one fixed output delay ``L`` after the SRAM clock
for the controller's DQ enable cannot serve both bus turnarounds. A read followed
by a write needs ``L`` of at least tCHZ (3.0 ns) so that the part has let go, and
a write followed by a read needs ``L`` of at most tCLZ (1.5 ns) so that the
controller has let go before the part drives. The model reports the overlap as
contention, so one of the two turnarounds needs an idle cycle or a shorter
enable.

The model leaves out bursts, byte writes, OE_n, clock enable, sleep, JTAG, the
extra chip enables, parity semantics of DQ, power-up timing, output drive and
load effects on the delays, and the undefined data a real part drives outside the
valid window.

Valve board receiver
~~~~~~~~~~~~~~~~~~~~

``valve_board_receiver`` is the link input of one valve board, decoding the
framing of the valve link section. It samples data on every rising edge of the
forwarded clock, removes the zero after five 1 bits, and takes the bits between
two flags as one frame, least significant bit first. A frame that passes every
check goes into ``frames`` as a ``valve_frame_t``: the type byte and payload from
bit 0 of ``payload`` on, their byte count in ``length``, and two times.
``arrival_ps`` is the falling clock edge that launched bit 0 of the type byte,
which is the first bit of the frame, and this is the time to compare with the
deadline. ``flag_ps`` is the falling edge that launched the first bit of the
flag before it. ``valve_field(payload, offset, bytes)`` in ``board_model_pkg``
reads a little-endian field counted from the type byte.

The receiver checks the CRC, whole bytes, a LINE frame of exactly 4 bytes and a
COMMAND frame of exactly 15 with the type byte, and a half mask that has this
link's bit set and no bit above bit 1. Seven 1 bits in a row once the first flag
has arrived count as an abort. A frame that fails a check is counted and dropped.
Data must not change within ``SETUP_NS`` before or ``HOLD_NS`` after a rising
edge, and while the clock runs every bit period must be within
``RATE_TOLERANCE`` of the nominal one. A stopped clock is not an error.

==============  =======  ================================================
Parameter       Default  Meaning
==============  =======  ================================================
LINK            0        link number, 0 for columns 0 to 1,023
BIT_RATE_MHZ    30.0     nominal bit rate
RATE_TOLERANCE  0.01     allowed relative error of one bit period
SETUP_NS        5.0      data setup before the rising edge, assumed
HOLD_NS         5.0      data hold after the rising edge, assumed
CHECK_TIMING    1        0 turns off the setup, hold and rate checks
==============  =======  ================================================

``frames_received``, ``line_frames`` and ``command_frames`` count the accepted
frames. ``crc_errors``, ``format_errors``, ``aborts`` and ``timing_errors`` count
the faults, and each fault also adds to ``errors``. During a core reset a frame
can be cut, so your testbench should compare the fault counts around the reset
rather than require zero.

The model leaves out what the valve board does with the frames, the meaning of
every field other than the half mask, frames longer than 64 bytes (dropped as
format errors) and the electrical side of the pairs.

Board clocks and reset
~~~~~~~~~~~~~~~~~~~~~~

``board_clock_reset`` drives the two 25 MHz oscillators, each offset by its
``CORE_PPM`` or ``HOST_PPM`` and started at ``CORE_START_NS`` or
``HOST_START_NS``. Every edge is placed from the exact time of the ideal one, so
the picosecond rounding never adds up to a frequency error. ``set_ppm`` changes
both offsets while the simulation runs. The board has no reset pin, so the
``reset`` output (high for ``RESET_NS`` from time 0, again for ``pulse_reset``)
serves only the testbench's own models and scoreboard. The model leaves out
jitter, start-up ramp, duty-cycle error and drift with temperature.

Self-tests
~~~~~~~~~~

Each model has a self-test in ``tb/models/tests/``. You run all of them in both
simulators with::

    make tbmodels-test

or, without the top-level Makefile, ``make -f mk/tbmodels.mk tbmodels-test``
from the checkout. The outputs and logs go to ``build/tbmodels/``. A good run
must end with ``PASS`` and exit 0. Every bad input must end with ``FAIL``, exit
non-zero and show its own message, so a run that crashes or fails for another
reason is not taken as the expected failure.

=============================  =============================================  =============================
Test                           Checks                                         Bad inputs that must fail
=============================  =============================================  =============================
``camera_link_source_test``    behavioural deserializer sampling at slot      lane skew past half a bit,
                               centres: pixels, clock pattern, DVAL, FVAL,    clock 300 ppm off, a gap in
                               spare, readout delay, skew of every lane edge  the stimulus line numbers
                               to 3 ps, frequency and wander to 1 ppm, queue
                               and stimulus lines, bad, missing and lost
                               lines, short, long and split LVAL, a dropped
                               line, cable pull, clock stop, the line log
``nobl_sram_test``             400 mixed reads, writes and deselects at       read one cycle early, address
                               150 MHz, repeated addresses, initial pattern,  setup too short, DQ driven
                               no model error                                 before tCHZ, write data one
                                                                              cycle late
``valve_board_receiver_test``  30 frames, idle flags, back-to-back frames,    one missing stuffed zero, a
                               stuffing-heavy bytes, arrival times exact to   data change inside the hold
                               the ps, a clock stop, exactly one CRC error,   time
                               one abort and one wrong half mask rejected
``board_clock_reset_test``     start times, reset, frequency to 0.01 ppm and  an offset other than the
                               duty of both oscillators, run-time offsets     expected one
=============================  =============================================  =============================

On the last run all four tests passed in both simulators (8 good runs) and all
20 bad runs failed with their own messages, in about two and a half minutes with
three make jobs. Icarus takes about 24 s for each camera run and Verilator under
a second.

The self-tests leave some settings unexercised: ``LINE_LAG`` 1, ``IDLE_LEVEL`` 1
and 2, ``START_CONNECTED`` 0, ``SCENE_ARMED`` 0, ``FVAL_MODE`` 0 and 1, a
constant DVAL, the ExSync width and rate checks, the SRAM contents "x" and
"zero", the SRAM clock width checks and the valve bit rate check. The tests run
each model alone and none of them has run against the RTL, so they say nothing
yet about the design.

Top-level testbench
-------------------

``tb_balasore`` (``tb/top/``) drives every pin of ``balasore_top`` and compares
what leaves the board with the reference model's expected files. The top level
is compiled with the platform's simulation set, so the PLLs, gearboxes and I/O
registers are those of ``rtl/platform/sim/``. Around it sit the board models of
the section above and three parts of its own:

=====================  ==============================================================
Part                   Job
=====================  ==============================================================
``rgmii_phy_host``     the Ethernet PHY and a UDP host behind it: frames, ARP, IPv4,
                       UDP, the commands of the host command protocol, both streams
                       of the host path, and a clause 22 management slave
``valve_scoreboard``   every frame of both valve boards against ``commands.hex`` and
                       ``jobs.hex``, and every trigger at the ExSync pin
``result_scoreboard``  every result and patch record of the streams against
                       ``results.hex`` and ``patches.hex``
=====================  ==============================================================

A case is a scene of the model with its settings and faults, listed in
``tb/top/cases/cases.json``. ``scripts/run_top.py`` runs the model on the scene,
writes the expected files into ``build/top/<case>/``, turns the case into a
script of testbench steps (``script.txt`` beside them) and runs the Verilator
binary on it. The binary is built once for all cases, so every setting that
differs between cases is a script step and not a parameter. It is kept in
``build/top/verilator/`` under a digest of the Verilator version, the command
and the content of every source, so a fresh checkout with the same sources
does not build it again.

``tb/top/cases/board.json`` holds everything the script needs to know about the
board: the host link's addresses and ports, the host registers with the values
that a case reads back, the bits of DOMAIN_RESET, the bits of STREAM_CONTROL,
the read-back register that stands for the protocol vectors' SCRATCH, the
interface document's address map (domain in bits 19:16, unit in bits 15:14 of a
camera domain and 15:13 of the core domain) and the address of every unit
register that a case writes or reads.

=====================  ====================  =====================================================
Setting                Value                 Source
=====================  ====================  =====================================================
board MAC, IPv4        02:00:00:00:00:01,    the defaults of ``host_path``, because the host path
                       192.168.10.2          section gives no power-on address
command port           7000                  COMMAND_PORT
stream source port     7001                  Host path, IPv4 and UDP
host MAC, IPv4, port   02:00:00:00:00:10,    the testbench's own
                       192.168.10.1, 50001
SCRATCH                SCRATCH (0x0000000F)  the host register without another function,
                                             restored to 0 after the vectors
=====================  ====================  =====================================================

Running the cases
~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Command                                    What it runs
=========================================  ==========================================================
``make -f mk/top.mk top-ci``               lint, the self-tests, then the six cases of CI, three at
                                           a time
``make -f mk/top.mk top-sim``              the self-tests, then every short case, CI's among them
``make -f mk/top.mk top-sim-full``         the full-length load runs and the longer review scenes
``make -f mk/top.mk top-icarus``           a four-state run in Icarus, power-up and one reset of each
                                           domain
``make -f mk/top.mk top-selftest``         the scoreboards and the host model against planted faults
``make -f mk/top.mk top-lint``             Verilator lint of the testbench with the top level
``scripts/run_top.py CASE ...``            the named cases only
``scripts/run_top.py --case-list FILE``    the cases of another list, such as a scratch list under
                                           ``build/``
=========================================  ==========================================================

``run_top.py`` prints each case's model summary, the testbench's own steps as
they pass or fail, the first model errors and a verdict line per case, and ends
with ``N passed, N failed``. It exits non-zero when any case fails, when a model
file is missing, when the case list or a script has a line it cannot parse, and
when a case runs past its simulated or wall-clock limit. ``--parallel N`` runs
up to N cases at once (``TOP_PARALLEL``, 3 in the make targets), and
``--prepare-only`` writes the expected files and scripts without simulating.
Each case leaves ``sim.log`` in its folder and ``received.hex``, every record
that arrived, beside the expected files. A case that lacks a register address
or a link setting fails at once with the missing item named.

The top level's sources are ``balasore_top.sv`` and the core's file list
``rtl/sorter.f``, and every target fails when that list is missing. The build turns on the RTL's own assertions (``--assert``) and
compiles with ``-O2``, which ran the smoke case about 1.4 times as fast as
Verilator's default ``-Os``. The PLL models lock after 20 us in these runs, and
the build sets the top level's ``PHY_RESET_CYCLES`` to 2,000 host clocks
(``-GPHY_RESET_CYCLES``), so the PHY leaves reset 16 us after the power-on reset.
A case can set a camera PLL's lock time at run time (Lost clock, pulled cable
and relock, below).

Three shortcuts keep a case short and are not the board's own behaviour:

- The host path holds the PHY in reset for 2^21 host clocks (16.8 ms) after
  power on. The testbench sets the top level's ``PHY_RESET_CYCLES`` parameter
  to 2,000, so the PHY leaves reset 16 us after power on.
- The host sends ARP requests every 50 us until one is answered, because the
  board ignores frames until its receive clock monitor has seen RXC for two
  windows.
- ``nobl_sram`` delays its read data by ``BOARD_DELAY_PS`` = 4,750 ps, the SRAM
  budget's typical FPGA clock to output (3.75 ns) and two flights of 0.5 ns.
  The platform's pin models have no delay of their own, and without this delay
  every read word lies outside the capture edge and reads 0.

Cases
~~~~~

Every scene case starts its scene at line 160 unless the case sets another
line. The receivers train their lanes before they lock, and on the testbench's
constant background no lane can train, so both lock untrained after two sweeps,
about 130 lines after power-up; line 160 leaves the configuration time after
that. Before the lane training the scenes started at line 33. The
expected files take the ring slot of a line as its line number modulo 760, and
the testbench checks that against the core timing registers LINE and SLOT before
the scene. The case list moves the scene there
and adds its own faults. It can also shorten a hand-built scene:

=============  ================================================================================
Key            Effect
=============  ================================================================================
``crop``       removes that many empty leading lines, so the first object starts a few lines
               after the scene does
``lines``      ends the scene early. The model is then also run on the whole scene, and the case
               fails unless its jobs, commands, records and patches are the same
``objects``    keeps only the listed objects of the scene
=============  ================================================================================

All cases run with drifting clocks: camera A at +80 ppm with a 40 ppm sine
wander over 5 ms, camera B at -60 ppm with 30 ppm over 7 ms, the core
oscillator at +20 ppm, the host oscillator at -30 ppm and the PHY's receive
clock at +45 ppm. The lanes are skewed by up to 380 ps on camera A and 300 ps on
camera B. Camera A drives DVAL equal to LVAL with FVAL high, camera B a constant
DVAL with FVAL equal to LVAL.

==============================  ======  ====================  ==============================================
Case                            Group   Scene                 Faults and what the case adds
==============================  ======  ====================  ==============================================
``tall_256``                    ci      tall_objects, boxes   the 256-line box classified, the 257-line box
                                        of 256 and 257 lines  TOO_LONG
``patch_export``                ci      bean_45               two beans at 45 degrees whose patches reach
                                                              past their own lines, with the patch export
                                                              on and every patch byte compared
``edges``                       ci      edges                 objects on pixel 0 and pixel 2,047, a bad line
                                                              in view A and a missing line in view B
``parallel_diagonals``          ci      parallel_diagonals    pairing of two overlapping records
``straddle_1024``               ci      straddle_1024         one command on both links, and between the
                                                              objects a repeated command, a host restart with
                                                              a late duplicate, a malformed command, every
                                                              ``host_*.vec`` vector, and resets of sram, core
                                                              and rx, each followed at once by an access
``smoke``                       ci      none                  power-up, clock frequencies, LINE frames at the
                                                              trigger rate, unknown outputs, ARP, BOARD_ID,
                                                              VERSION, SERIAL_A_DIVISOR and COMMAND_PORT
``bean_45``                     short   bean_45               ``patch_export`` without the export
``tall_objects``                short   tall_objects          objects of 256, 257 and 300 lines and a long
                                                              bar at 45 degrees
``skewed_pair``                 short   skewed_pair           views ending one line apart
``round``                       short   round                 ROUND records and a noise speck
``short_mixed``                 short   short_mixed           41 mixed objects with skew
``cable_pull_quick``            short   bean_45               camera A cable out from scene line 100 to 155
                                                              in mid-object, back for 45 lines, released at
                                                              200
``camera_absent_quick``         short   straddle_1024         camera B unplugged from power-up, its registers
                                                              answering BUS_ERROR while view A, the core and
                                                              the host link are configured, then plugged in,
                                                              locked within 1,000 lines and configured before
                                                              the scene at line 80
``domain_resets``               short   skewed_pair           cam_a, cam_b, sram, core and rx each held in
                                                              reset for two lines in turn, each followed at
                                                              once by an access to that domain
``reset_cam_a``                 short   reset_traffic         a camera A domain reset while an object is open
                                                              in view A and a job waits for its cut
``reset_cam_b``                 short   reset_traffic         the same for camera B
``reset_sram``                  short   reset_traffic         an sram reset in the second job's cut, which
                                                              ends ABORTED
``reset_core``                  short   reset_traffic         a core reset in the second job's
                                                              classification, one object lost
``reset_core_cut``              short   reset_traffic         a core reset in the first job's cut, three
                                                              objects lost
``reset_rx``                    short   reset_traffic         an rx reset while jobs run
``rxc_stop``                    short   reset_traffic         RXC stopped for 300 and 450 us, each time
                                                              with a command on the wire
``view_lag``                    short   reset_traffic         view B without lines for 40 lines, so that it
                                                              lags by more than 32
``lost_clock_a``                full    lost_clock            camera A's clock stopped for 300 lines in
                                                              mid-object, PLL lock at 15 ms
``lost_clock_b``                full    lost_clock            the same for camera B
``cable_pull``                  full    lost_clock            camera A's cable pulled for 300 lines in
                                                              mid-object and plugged back with other lane
                                                              skews, PLL lock at 15 ms
``cable_pull_b``                full    lost_clock            the same for camera B
``camera_absent``               full    straddle_1024         ``camera_absent_quick`` with the absent
                                                              camera's PLL lock at 15 ms and the scene at
                                                              line 620
``host_protocol``               short   round                 the host steps of ``straddle_1024``
``network_faults``              short   none                  32 writes and read-backs of SCRATCH and 8 reads
                                                              of TRIGGER_PERIOD through a network with 10%
                                                              lost, 10% duplicated, 10% held back for up to
                                                              80 us and 5% bad FCS (seed 11), a restart and
                                                              then two restarts in a row, each after a held
                                                              write, and the four frame counters against the
                                                              network's counts
``network_heavy``               short   none                  24 such pairs at 20%, 15%, 15% and 5%, held up
                                                              to 120 us (seed 23), two restarts in a row and
                                                              then one
``camera_serial``               short   none                  two bytes each way on camera A at 9,600 baud,
                                                              four each way on camera B at a divisor of
                                                              1,085, one SerTFG byte with a low stop bit,
                                                              the FIFOs read empty and both status registers
``clump_23``, ``clump_24``      full    clump_23, clump_24    the clump limit and one over
``comb``, ``staircase``         full    comb, staircase
``load_rated``, ``load_burst``  full    load_rated,           25,000 lines each
                                        load_burst
==============================  ======  ====================  ==============================================

A scene case runs these steps: power-up and the clock checks, ARP, a session
opened with a read of BOARD_ID, the configuration through the host path (flat-field coefficients into bank 1 and the bank switch,
backgrounds, thresholds, windows, minimum areas, skew window, cut, array and
command bounds, default action, valve table, the trigger period and, for
``patch_export``, STREAM_CONTROL), the slot check, a wait for both receivers to
lock, the start of the scene, and then the network: all weights, biases and
shifts into the classifier's inactive bank and its bank switch. The network
takes about 12 of the scene's first lines, long before the first job, and the
reads after it require the switch to be still pending and no job to have run.
No event of a case may fall in the first 16 lines for that reason. Then come
the scene's events at their lines, a drain of every command and record, and the
reads of the counters. The first failed step skips the rest of the script up to
the counters, because every later step depends on it, and the counters are read
in every case.

A core reset stops the valve bit clock and makes the core control number its
jobs from 0 again. The valve scoreboard therefore measures the core period only
over bit periods near the nominal 33.3 ns, and after a core reset both
scoreboards add the number of result records received so far to every job
number and object id. This is exact only because the reset falls where every
earlier job has its record.

The counters are every cause counter, COMMANDS_LINK0 and 1, LATE_RESULTS, the
classifier's and both cutters' job counts, the cutters' LINE_STORE counts and
LOST_OBJECTS. In cases without loss or reset they are also each receiver's bad
lines, each labeler's records and noise, the cutters' aborts, the SRAM
controller's dropped lines, stray words and refused reads, RESULT_DROPPED,
PATCH_DROPPED, FRAMES_BAD and COMMANDS_DROPPED. In cases with resets they are
also the cutters' aborts, each labeler's records and noise since its camera's
last reset, each line writer's DROPPED and ABORTED, RESULT_DROPPED,
PATCH_DROPPED, FRAMES_BAD and COMMANDS_DROPPED, all against the model's
counters, and LOST_OBJECTS against the objects that the model's core resets
lose. After a core reset that loses an object the cutters' job counts are read
for the log only, because a job cut before the reset and lost in its
classification is counted by the cutters and not given by the model. The link
command counters are expected to count every COMMAND frame begun since power
on. A few more registers are read for the log only and have no expected
value: the classifier's STATUS and
JOB_CYCLES, the core control's STATUS, PEAKS and RECORD_PEAK, the SRAM
controller's PEAK and committed lines, and each view's longest cut, locks, good
lines and labeler peak.

The reference model applies a loss exactly at the scene's line boundaries,
while the board returns from a loss when its receiver has relocked, at most
185 lines after the cable is back with the short PLL lock and 560 lines with
the 15 ms lock. The camera sends the background while
it is back but the scene still counts the view as lost, so the board and the
model see the same pixels. The outcome is the same only if no object of the
lost view has a run on the scene's release line and no record of the other
view settles between the board's return and the model's. Every loss case is
placed to meet both conditions. The review scene ``lost_view`` has an object
across its release line on purpose, so it is not a top-level case.

Domain resets go to the model as reset events, the case key ``resets`` that
``scripts/gen_expected.py`` turns into the model's own, and the model predicts
each object's outcome, the objects that a core reset loses and the fault
counters. A camera domain reset counts the view as lost from the line before
the reset to ``relock_lines`` lines after its end (185 in ``reset_cam_a`` and
``reset_cam_b``, the receiver's bound, and the default 40 elsewhere), and the
camera keeps sending its lines meanwhile. The model refuses a reset whose outcome depends on
where in its line the reset edge falls or on how long the receiver takes to
relock, and the case then fails before it runs, with the model's reason. The
model numbers each core epoch's jobs from 0 as the board does, so each core
reset step gives both scoreboards the number of expected jobs before it.

Lost clock, pulled cable and relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lost_clock_a``, ``lost_clock_b``, ``cable_pull``, ``cable_pull_b`` and
``camera_absent`` run the lost camera's PLL model with the data sheet's longest
lock time, 15 ms (*ECP5 and ECP5-5G Family Data Sheet*, section sysCLOCK PLL
Timing, t\ :sub:`LOCK`). The figure is assumed, because the data sheet is not
among the documents that this project has read. A script step sets
``lock_time_ps`` of ``pf_pll_camera`` by hierarchical reference after the
camera's first lock, so the power-up keeps the short lock of the build. In the
scene ``lost_clock`` the camera stops its clock (case key ``loss_kind``
``stop``) or its cable is pulled (``pull``) at scene line 100, in the middle of
an object, for 300 lines, and comes back 600 lines (``reconnect_lines``) before
the scene releases the view at line 1,000. The receiver's relock bound with the
15 ms lock is 560 lines (the camera receiver section, Lock, loss and relock).
A pulled cable comes back with other lane skews (``return_skew_ps``).

At scene lines 150, 300 and 600 the host reads BOARD_ID, the other view's
receiver STATUS, which must show it locked, the lost view's receiver STATUS,
which must answer BUS_ERROR because its domain is held in reset, and core
control STATUS, which must show the view lost. The relock is counted from the
clock's return at the camera pins to the receiver's ``locked`` in line periods,
and it must be at most 1,000, with no power-on reset since power-up. The
objects of the other view that settle while the view is lost get VIEW_LOST and
are counted, in the model and on the board alike, and the objects after the
release are classified.

These cases took 13 to 19 minutes each before the lane training and will take
longer with its longer loss, most of it the 15 ms lock and the lines without a
clock, so they belong to the full group. ``cable_pull_quick``
and ``camera_absent_quick`` keep a loss with the short lock among the short
cases.

CI cases and their time
~~~~~~~~~~~~~~~~~~~~~~~

CI runs the five review cases of the design review (a long object at 45
degrees, a 256-line object, objects on both line edges, a parallel diagonal
pair and an object across pixel 1,024), the patch export on the first of them,
the host protocol steps and three domain resets, and the smoke case. A scene
line is 40 us and the 256-line box alone needs 270 lines, 12.1 ms with the
1.3 ms before the scene, so ``tall_256`` sets the least time of any CI that
contains it. The cases are listed longest first, and three at a time fill three
lanes of about 12 ms of simulated time each.
What is compared
~~~~~~~~~~~~~~~~

==========================  ========================================================================
Item                        Check
==========================  ========================================================================
clocks at the pins          SRAM clock 150 MHz, RGMII TXC 125 MHz and valve bit clock 30 MHz, each
                            within 0.1% over 200 periods
control outputs             none unknown or floating from 2 us after the three clocks run (exact
                            only in Icarus)
triggers                    ExSync period equal to the line period within two core cycles
LINE frames                 one per trigger on each link, numbers consecutive, first bit on the pin
                            within 181 bit times of the ExSync edge, the scene's first trigger
                            carrying the scene's first line
COMMAND frames              matched to jobs by object id, every byte of the payload, sent on each
                            link of the half mask exactly once and never on another, the first bit
                            on the pin by the deadline
result records              every word but 7 to 11 equal to the model's, matched by job number,
                            exactly one record per job, so every centroid, angle, moment, flag,
                            class and class score
record times                words 7 to 9 equal to the model's plus one offset for the whole case,
                            0 where the model has 0, word 10 of a classified job between words 8
                            and 9 and 0 otherwise, word 11 no later than word 7 and, for a
                            classified job, no earlier than word 10
patch records               all 6,144 bytes of every classified job, after its result record, and
                            none while the export is off
stream datagrams            the header's stream, fragment index and record length, fragments of
                            364 words, word 1 counting the stream's records without a gap, word 2
                            never showing a dropped record
counters                    the counters listed above against the model's summary and the case
host protocol               16-byte responses with the command's session, sequence and opcode, the
                            count of registers reached, the value only with OK, the stored
                            response byte for byte on a repeat, STALE with count 0 for the late
                            duplicate, FORMAT for a malformed command, and every vector's status,
                            value and count
datagrams                   none from the board left unclaimed at the end
models                      every model's own error count, and the RTL's own assertions
==========================  ========================================================================

Times in the expected files count core cycles from the trigger of the scene's
first line. The testbench takes that trigger at the ExSync pin and converts
cycles with the core period measured from the forwarded valve clock, which is
four core cycles a bit. The pin edge follows the board's own time stamp by a
register or two, so the deadline check is lenient by that much (about 20 ns).
The 181 bit times of a LINE frame are a COMMAND frame in progress (171), the
flag after it (8) and two bits for the trigger's way to the framer. Object ids
repeat every 65,536 jobs, so a command takes the first job with its id that has
no command yet on that link.

RGMII PHY and host
~~~~~~~~~~~~~~~~~~

``rgmii_phy_host`` models a PHY strapped for 1000BASE-T full duplex with both
internal clock delays on. It drives RXC at 125 MHz offset by ``rx_ppm``, with
the data centred between the clock edges, and samples TXD and TX_CTL 2 ns after
each edge of TXC. RXC runs only while the PHY is out of reset, and the link
comes up 2 us after ``phy_reset_n`` rises. Between frames the receive pins carry
the in-band status of a 1000 Mb/s full-duplex link. Frames to the board get 7
preamble bytes, the SFD, padding to 60 bytes, the FCS and a 12-byte gap.

Every frame from the board must have seven preamble bytes and the SFD, at least
64 bytes with the FCS, a good FCS, no TX_ER, zero padding to 60 bytes and at
least 28 idle cycles before the next frame. It must be addressed to the host's
MAC and come from the board's, because the board only answers. ARP frames must
be replies with the board's addresses as sender and the host's as target. An
IPv4 datagram must have a 20-byte header with a good checksum, don't-fragment
alone in its flags, a TTL of 64, an identification one more than the last, UDP,
the board's and the host's addresses, consistent lengths, a UDP checksum of 0
and the host's port. Datagrams from port 7000 are responses and datagrams from
port 7001 stream datagrams, and any other source port is an error. MDC must not
be faster than 2.5 MHz.

Commands follow the host command protocol: words least significant byte first,
REG_READ 0x01, REG_WRITE 0x02 and BLOCK_WRITE 0x03 to port 7000. The host opens
each session with a read of BOARD_ID (0x42535254) at sequence 0, sends one
command at a time, sends the same bytes again after 200 us without a response
(three times at most, or as ``network timing`` sets), and accepts only the
response that matches its command's session, sequence and opcode. Writes to consecutive registers go out as one
BLOCK_WRITE of up to 256 words. A host restart draws a new session number and
keeps the last command of the old session for the late duplicate. A protocol
vector gets a fresh number for each of its session names, so the vectors can run
one after another on a board that is already in use, and the tool's own session
is opened again after them. The one-second wait of the tool rules is scaled to
the testbench's network: a restart waits ``restart_wait_us`` before its first
command, 0 unless a network case sets it longer than the network's datagram
lifetime.

Between the host stack and the pins sits a network that a case can make lossy.
From ``network schedule SEED LOST DUPLICATED HELD BAD_FCS`` on, each command
datagram to the board and each response from it draws one action from a
linear congruential generator of its direction, seeded from SEED: pass, lose,
duplicate, hold back or, towards the board, send with a bad FCS, at the given
percentages. A held datagram goes out after one to three later datagrams of its
direction or when its lifetime ends, so later datagrams overtake it and it can
arrive after the next command. ARP frames and stream datagrams pass untouched.
``network hold_next`` holds the next command datagram for its whole lifetime.
The network counts the good and bad frames that it puts on the board's pins,
the good command datagrams among them, the frames from the board and the
responses among those, and reports an error if a command of one host run
reaches the board after two later runs have started, which the protocol's
restart assumption excludes. ``network clean`` stops the faults and waits for
every held datagram, and ``network baseline`` and ``network check`` read
FRAMES_GOOD, FRAMES_BAD, COMMANDS_DROPPED and FRAMES_SENT and require each to
rise by exactly what the network counted, by the rules of the host path
section's counters on a lossy network.

Each stream datagram is checked against the record it continues. Fragment 0
starts a record and gives its length, every later fragment must carry the next
index and the same length, and each carries 364 words or the rest of the record.
The host keeps one record per stream, because the board sends the two streams'
datagrams interleaved, and passes a record to the result scoreboard when its
last word has arrived.

Self-tests
~~~~~~~~~~

``top-selftest`` runs two testbenches without the board, each on a good input
and on planted faults, and requires the good input to pass and each fault to
fail with its own message:

======================  =========================================  ===========================================
Test                    Good input                                 Planted faults
======================  =========================================  ===========================================
``scoreboard_test``     the model's files of ``short_mixed`` (41   a result field, a time word, a decision
                        jobs) fed back as the board would send     after the deadline, a patch byte, a missing
                        them, with LINE frames at every trigger    LINE frame, a command byte, a missing
                                                                   command, a command after its deadline
``host_link_test``      ``rgmii_phy_host`` against a board of its  a bad FCS, a bad IPv4 checksum, a repeated
                        own that follows the protocol's rules:     command executed again, no closed list, a
                        ARP, BOARD_ID, writes, a block write,      malformed command executed, an
                        reads, a BUS_ERROR, the repeat, a restart  identification that does not count, a gap
                        with a late duplicate, a malformed         in a stream's record count, a skipped
                        command, two result records and a patch    fragment, a restart that does not wait out
                        record in five fragments between them,     the network's datagram lifetime, a board
                        all six host vectors, then 24 write and    that counts every good frame twice
                        read pairs through the lossy network with
                        a restart and two restarts in a row,
                        its executions, frames, bad frames and
                        answers against the network's counts
======================  =========================================  ===========================================

``top-icarus`` runs in Icarus, where an unknown bit stays unknown. After the
power-up the host resets cam_a, cam_b, sram, core and rx through DOMAIN_RESET,
one at a time, each with an access at once after the release. The host domain
has no reset of its own, so ``tb/top/icarus_resets.sv`` stops the host
oscillator until its PLL drops lock, which gives a power-on reset of the whole
board. It reports each domain's reset and release, and the testbench checks
every control output from the end of the power-up to the end of the run. A
second run plants an unknown bit beside the outputs at power-up and for 1 us
after each domain's reset, and each of the seven plants must be reported. The
run fails when a domain is not seen to reset, so a broken probe cannot pass.
Results
~~~~~~~

The last CI run was ``make -f mk/top.mk top-ci`` on the working tree that became
0a32e0f, three cases at a time on a machine that other jobs kept at a load of
about 5. ``top-lint`` passed, ``top-selftest`` passed all 18 of its runs (two
good inputs, 16 planted faults caught) and all six cases passed:

=======================  ======  ===========  ==============================================  ======
Case                     Result  Checks       Notes                                           Wall
=======================  ======  ===========  ==============================================  ======
``tall_256``             pass    798          256-line box classified, 257-line box           455 s
                                              TOO_LONG
``patch_export``         pass    12,768       all 6,144 bytes of both patches                 212 s
``edges``                pass    574                                                          246 s
``parallel_diagonals``   pass    496                                                          234 s
``straddle_1024``        pass    545          host steps, every vector, three resets          243 s
``smoke``                pass    29                                                           9 s
=======================  ======  ===========  ==============================================  ======

The cases took about 490 s in three lanes (``tall_256`` alone, then two lanes
of two cases and the smoke case), at about 27 us of simulated time a second.
The Verilator build took 296 s and the whole ``top-ci`` 13 min 39 s. The build
runs again whenever a source changes, and it took between 296 and 540 s in
these runs, depending on the load.

The short cases outside CI were run on 0f40d07 with
``scripts/run_top.py --parallel 3`` and all passed:

======================  ======  ==========================================================  ======
Case                    Result  Notes                                                       Wall
======================  ======  ==========================================================  ======
``short_mixed``         pass    41 jobs                                                     629 s
``tall_objects``        pass    256, 257 and 300 lines and the long bar                     560 s
``cable_pull``          pass    both jobs VIEW_LOST                                         326 s
``domain_resets``       pass    every reset answered BUS_ERROR, every access after it OK    306 s
``camera_absent``       pass    camera B locked 998 us after it was plugged in              283 s
``bean_45``             pass                                                                238 s
``skewed_pair``         pass                                                                151 s
``round``               pass                                                                150 s
``host_protocol``       pass                                                                143 s
======================  ======  ==========================================================  ======

``make -f mk/top.mk top-icarus`` passes on dd5747c (30 min, 14 of 14 checks,
357 testbench checks) and passed on d562a0e with the files of 89e2db4
(33 min): 14 of 14 checks, 355 testbench checks with no error, no unknown
control output after each of the six domain resets, and all seven planted
unknowns reported (667 to 873 reports each). Icarus 13 rejected a loop variable
followed by a further select in the lane training's activity counters and a
part-select of ``events[store_lane]``, which 89e2db4 rewrites (Yosys's
equivalence check proves the new ``camera_receiver_train`` equal to the old,
3,652 cells), and the array of queues of the load monitor, which is now one
queue per view.

Both receivers lock in Icarus as in Verilator. On the testbench's constant
background no lane trains, so each receiver sweeps twice and locks untrained
about 6.4 ms after power-up; the run waits up to 7.5 ms, the PLL lock time and
185 line periods. A run that waited 1.5 ms had reported that neither receiver
locked. The forced stop of the host oscillator resets the whole board, so the
checkers then allow each valve link to cut one frame, one trigger period to
span the reset and the IPv4 identification to start again. The run does not
check that the cameras relock after their own resets.

Earlier runs failed for these reasons, each now fixed:

=========================================  ==========================================================
Failure                                    Cause
=========================================  ==========================================================
every classified job LATE, its result      The LINE_DONE marker of line ``n`` reaches pairing about
counted in LATE_RESULTS (before 713fc8a)   12,470 core cycles (104 us) after ``T(n)``: 35 us of
                                           camera readout, the receiver's line FIFO (2,053 clocks)
                                           and the labeler's pass (2,062 clocks). Admission
                                           projected the cut from ``T(n + 2)``, so every job came to
                                           admission about 3,060 cycles after its projected start and
                                           ended about 1,790 cycles after its projected finish. It
                                           now projects from ``T(n + 3)``.
COMMANDS_LINK0 and 1 short after a core    ``valve_link`` kept the counters on the core domain reset,
reset (before 7e59e45)                     while the core control section puts its counters on the
                                           power-on reset and COUNTER_CLEAR only.
every patch byte 0, scores those of a      The testbench's NoBL model had no board delay, so every
zero patch                                 read word missed the capture edge. It now has
                                           ``BOARD_DELAY_PS``.
trigger period errors after a core reset   The valve bit clock stops during a core reset, and the
                                           valve scoreboard took that gap into its core period.
result records of job 0 twice after a      The core control numbers jobs from 0 again after a core
core reset                                 reset, and the scoreboards now follow it.
camera_absent's configuration answered     The absent camera's domain is held in reset, so the case
BUS_ERROR                                  now configures it after plugging it in.
``top-icarus`` did not compile (above      Icarus 13 rejected two variable indices into
48b9fb3)                                   ``status_differs`` in ``sram_controller.sv``.
=========================================  ==========================================================

The fault and reset cases were run with ``scripts/run_top.py --parallel 2`` on
the working tree above bc81765, while other changes to the receiver, the SRAM
controller and the host path were being made in it, so each run names the tree
of its own build. ``lost_clock_a`` and ``camera_absent`` ran on the tree at
20:34, the camera, core and rx resets on the tree at 21:02, and the rest on the
tree at 21:16, the first with the line writer queue's fix (Crossing ports,
below), which only the sram resets reach. All three trees are older than the
receiver's lane training (80c1107), so the cases then had the scene at line 40
(line 460 in ``camera_absent``), the loss cases 440 lines back before the
release at line 840, and the camera resets a relock of 40 lines. Every case but
``view_lag`` equals the model in every command, record and compared counter.

=======================  ======  ==========================================================  ======
Case                     Result  Notes                                                       Wall
=======================  ======  ==========================================================  ======
``lost_clock_a``         pass    camera A relocked 402.9 lines after its clock came back,    1123 s
                                 2 jobs VIEW_LOST, 2 classified
``lost_clock_b``         pass    camera B relocked 397.9 lines, the same outcome             797 s
``cable_pull``           pass    camera A relocked 403.9 lines with the new skews            822 s
``cable_pull_b``         pass    camera B relocked 397.9 lines with the new skews            824 s
``camera_absent``        pass    camera B locked 399.5 lines after it was plugged in         813 s
``reset_cam_a``          pass    3 classified, view B's record of the cut object UNPAIRED    219 s
``reset_cam_b``          pass    the same for view A                                         221 s
``reset_sram``           pass    ABORTED 1, both cutters' ABORTED 1, each line writer's      137 s
                                 DROPPED 2 and ABORTED 1
``reset_core``           pass    LOST_OBJECTS 1, one job classified before the reset         140 s
``reset_core_cut``       pass    LOST_OBJECTS 3, no job after the reset                      133 s
``reset_rx``             pass                                                                141 s
``rxc_stop``             pass    each command answered 101 and 151 us after RXC returned     147 s
``straddle_1024``        pass    with the model's resets and the line writers' counts        143 s
``domain_resets``        pass    the same                                                    209 s
``view_lag``             fail    the model gives VIEW_LOST 0 and UNPAIRED 2, the             0 s
                                 specification VIEW_LOST 1 and UNPAIRED 1, so the case
                                 does not run
=======================  ======  ==========================================================  ======

With the lane training in the tree (88ac439 and the changes on it at 22:32),
the receivers lock about 158 lines after power-up and relock about 150 lines
after a clock returns, so every scene case that starts at line 33 misses its
start. The fault and reset cases were moved to the training's bounds (the scene
at line 220, 185 lines of relock after a camera reset, 600 lines back before a
loss ends, ``camera_absent`` at line 620) and the short ones run again:

========================  ======  ==========================================================  ======
Case                      Result  Notes                                                       Wall
========================  ======  ==========================================================  ======
``cable_pull_quick``      pass    camera A relocked 156.9 lines after its cable came back     610 s
``camera_absent_quick``   pass    camera B locked 151.5 lines after it was plugged in         364 s
``reset_cam_a``           pass                                                                624 s
``reset_cam_b``           pass                                                                551 s
``reset_sram``            pass                                                                318 s
``reset_core``            pass                                                                367 s
``reset_core_cut``        pass                                                                309 s
``reset_rx``              pass                                                                341 s
``rxc_stop``              pass                                                                315 s
``lost_clock_a``          pass    camera A relocked 531.9 lines after its clock came back     1357 s
``cable_pull_b``          pass    camera B relocked 525.9 lines after its cable came back     1340 s
========================  ======  ==========================================================  ======

``lost_clock_b``, ``cable_pull`` and ``camera_absent`` have not run with the
training.

Every short case was then run together on 7fcdaf7 with ``make -f mk/top.mk
top-sim TOP_PARALLEL=4`` (37 min of wall time with place and route beside it),
and again on 9203b7b and on dd5747c with the same outcome, the last with the
crossing edge checks bound into every primitive (38 min of wall time, no
assertion or edge check fired). The self-tests passed all 20 runs and 32 of the
33 cases passed (wall times of the 7fcdaf7 run):

=============================  ======  =====  =============================  ======  =====
Case                           Result  Wall   Case                           Result  Wall
=============================  ======  =====  =============================  ======  =====
``smoke`` and its two SRAM     pass    5 s    ``reset_cam_a``                pass    353 s
corners
``tall_256``                   pass    293 s  ``reset_cam_b``                pass    359 s
``long_diagonal``              pass    288 s  ``reset_sram``                 pass    233 s
``patch_export`` and its two   pass    192 s  ``reset_core``                 pass    221 s
SRAM corners
``edges``                      pass    204 s  ``reset_core_cut``             pass    201 s
``parallel_diagonals``         pass    175 s  ``reset_rx``                   pass    202 s
``straddle_1024`` and its two  pass    160 s  ``rxc_stop``                   pass    204 s
SRAM corners
``tall_objects``               pass    291 s  ``view_lag``                   pass    233 s
``short_mixed``                pass    331 s  ``cable_pull_quick``           pass    342 s
``round``                      pass    132 s  ``camera_absent_quick``        pass    206 s
``skewed_pair``                pass    132 s  ``camera_serial``              pass    65 s
``bean_45``                    pass    159 s  ``network_faults``             pass    30 s
``host_protocol``              pass    145 s  ``network_heavy``              pass    31 s
``domain_resets``              fail    267 s
=============================  ======  =====  =============================  ======  =====

``view_lag`` passes since the model counts a view more than 32 lines behind
the trigger as lost (4b75b7a). ``domain_resets`` fails in the same way on
f2446d4 and stays in as a listed miss. Its camera resets at scene lines 20 and
65 leave 158 and 113 lines before the scene ends, while a trained relock takes
about 150 to 185 lines. Both receivers relock (RECEIVER_LOCKS_A and _B read 2),
but the twelve counters that the model predicts for the object and the camera
resets read 0. The case was written before the lane training and, unlike the
single reset cases, gives no relock time for the model. Its core reset at
line 115 also cuts a frame on both valve links, which the valve board models
report as a frame of 5 bits (3 bits on dd5747c, where the peer reset
synchronizers move the core reset by a few cycles).

The relock check was seen to fail once: ``camera_absent_quick`` with a limit
of 10 lines fails with "camera B relocked 22.5 lines after its clock came back,
limit 10".

Not covered
~~~~~~~~~~~

* The PHY's power-on reset runs for 2,000 host clocks, set by the top level's
  parameter, so the release of ``phy_reset_n`` after the full 16.8 ms count is
  not seen.
* The board's power-on MAC and IPv4 address are taken from the parameters of
  ``host_path``, because the host path section does not give them.
* The SRAM runs with one board delay, the budget's typical figure. The corners
  of the SRAM budget, the input delay taps and the phase steps are not
  simulated, because the platform's pin model has no delay of its own, and the
  board delay of ``nobl_sram`` has no self-test of its own.
* A port that is in reset cannot be seen from the pins, so the access after a
  reset is the next host command, which reaches the register bridge some
  microseconds after the release and not in its first cycle. The first-cycle
  accesses are made by the crossing port testbench instead.
* A core reset while result records are on their way to the host, a camera
  reset whose other view settles a record during the relock, and a reset of
  two domains at once are refused by the model and have no case.
* The fault counters are not read in the loss cases, and the cutters' job
  counts are not compared after a core reset that loses an object.
* The lossy network acts on command datagrams and responses only. ARP frames
  and stream datagrams always arrive, so the gap check of a stream's word 1
  runs only against the planted fault of ``host_link_test``. Both command
  buffers fill only where the lossy network cases happen to bunch copies (once
  in ``network_faults``, three times in ``network_heavy``), checked through the
  counters and not aimed at. The host's other checks (don't-fragment, TTL, padding, the gap of
  28 idle cycles, the UDP checksum of 0, the source ports) have no planted fault
  of their own.
* The serial case sends no byte while the SerTFG FIFO is full and none while
  the SerTC FIFO is full, so the overflow and drop counts are read only at 0,
  and it tries one bit time per camera.
* Verilator is two-state, so the check for unknown control outputs is exact only
  in Icarus, and Icarus runs only the power-up and one reset of each domain, with
  no scene.
* The line number does not wrap at 2^24 and the ring slot wraps only in the
  full-length runs.
* A host link slower than the result stream and full result and patch stores
  cannot be reached at the pins. The PHY runs at 1000 Mb/s with no flow
  control, and the board makes records faster than the link carries them only
  in bursts of defaults, which the pending tables limit to fewer records than
  the result store's 38. The host path's smoke test drops whole records from
  a full store, with a burst of 40 records into the result store and a record
  longer than its store.
  Stalls inside the board other than those that its own load makes, CC2 to
  CC4, the LEDs and MDIO reads by the board are not checked.
* The PLL lock time is 20 us, except in the cases that set the camera PLL
  models to the data sheet's maximum.
* The smoke test on the synthesized netlist ends before the cameras lock, so
  no object passes through the netlist (Netlist smoke test, below).
* The four-state run in Icarus does not check that the cameras relock after
  their domain resets (Results, above).
* Line coverage is measured over the short top-level cases and one crossing
  testbench only. The full-length cases and the other unit testbenches add no
  coverage to the figure.

Line coverage
-------------

``make coverage`` measures the line coverage of the RTL under the top-level
testbench. It copies the working tree into its build folder first
(``COVERAGE_BUILD``, ``build/coverage`` by default), so that an edit made during
the run cannot mix two versions of a file, and runs every short top-level case
(``run_top.py --short``) on a Verilator build with ``--coverage-line``. Each case
writes its own ``coverage.dat``. The crossing primitives' toggle testbench of
``make lib-sim`` runs on a coverage build as well, because it is the only
testbench that instantiates ``cdc_pulse``. ``scripts/coverage_report.py`` then
merges every file with ``verilator_coverage`` and counts, for each RTL file, the
lines with a hit in any instance.

The measured files are those of ``rtl/sorter.f``, ``rtl/platform/sim.f`` and
``rtl/top/balasore_top.sv``. The ECP5 wrappers of ``rtl/platform/ecp5`` are not
simulated by any RTL testbench, and the netlist smoke test (below) runs them
instead. The report fails when:

- the merged figure is below 90% of the lines,
- an RTL file under ``rtl/`` is neither measured nor named as not simulated,
- a measured file with procedural code has no coverage data,
- an uncovered block of lines has no reason in ``tests/cases/coverage/uncovered.tsv``,
- a coverage file is missing or a line of the merged data cannot be parsed, or
- a top-level case failed.

Verilator counts statements in procedural blocks only, so a file made of
continuous assignments and instances (``board_io.sv``, ``camera_view.sv``,
``line_store.sv``, the packages) has no line to count, and package functions
are not counted either. The report names those files. A reason in the reasons
file applies to the uncovered block whose first line it quotes, or with ``*`` to
every other block of its file.

``runs/coverage.md`` is generated by ``make coverage`` and lists every file's
figure and every uncovered block with its reason. The last run was made on
dd5747c (``make coverage``, three cases at a time beside the full-length loads):

================================  ===========================================================
Item                              Result
================================  ===========================================================
lines covered                     5,674 of 6,026 (94.16%), limit 90%
files below 90%                   ``mdio_master.sv`` 43.9%, ``core_registers.sv`` 64.0%,
                                  ``angle_cordic.sv`` 72.7%, ``mac_receive.sv`` 78.4%, the core
                                  and host PLL models 78.7% and 82.5%, the receiver's training
                                  82.5%, the receiver 85.2%, and six files between 88.0% and
                                  89.8%
uncovered blocks                  113, each with its reason
files without data                ``pf_reset_sync.sv``, which nothing instantiates, and the
                                  files without procedural code
top-level cases                   32 of 33 passed; ``domain_resets``, the listed miss, fails,
                                  so the target fails
run time                          43 min
================================  ===========================================================

Most uncovered lines are register reads that no case makes, default branches
of full state encodings, and the paths of full tables, overruns, line-store
failures and clock loss that the short cases do not reach. The MDIO master is
the largest single gap, because no case issues an MDIO frame.

Netlist smoke test
------------------

``make netlist-smoke`` synthesizes the whole image with the flow's own
commands and options (``synth_ecp5 -nowidelut`` after ``read_slang`` of
``rtl/platform/ecp5.f`` and ``rtl/sorter.f``), writes it with
``write_verilog`` into its build folder and runs the top-level smoke case on
it with the top-level testbench and its scoreboards. Two settings differ from
the flow. The PHY reset count is the testbench's 2,000 host clocks
(``-G PHY_RESET_CYCLES``), because the image's 16.8 ms do not fit a smoke run,
and the top module is renamed, so that ``tb/netlist/balasore_top.sv`` can give
the netlist the top level's port list and drive the complement pads that
synthesis removes. ``make flow-settings-check`` compares the netlist's
synthesis options with the flow's.

The logic cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) use the synthesis
library's own simulation models, read from ``yosys-config --datdir`` at run
time. The library has no model of DP16KD or MULT18X18D, and none of the I/O
and clock primitives, so ``tb/netlist`` has the project's own:

==================  ==========================================================
Model               Behaviour
==================  ==========================================================
EHXPLLL             locks after a lock time set by ``+netlist_pll_lock_ns``,
                    20 us here, and places every output edge in eighths of a
                    VCO period from the input edge, so ``CPHASE``, ``FPHASE``
                    and the dynamic phase steps act as the PLL section states
ECLKSYNCB, DCCA     clock gates, STOP taken between edges
CLKDIVF             divide by 3.5, high for four of seven edge clock edges, a
                    two-bit slip per ALIGNWD rise, as the platform model has it
IDDR71B             seven bits a word on both edge clock edges, Q0 first
IDDRX1F, ODDRX1F    double data rate registers on SCLK
DELAYF, DELAYG      25 ps a tap, the platform lane model's figure
TRELLIS_IO          the pad of an input buffer is only read
DP16KD              widths 1 to 36, output register, byte enables in the low
                    address bits, initial contents in 18 bits of every 20
MULT18X18D          signed and unsigned product with the optional registers
==================  ==========================================================

These models take the same reading of the primitives as the platform wrappers
and the platform's simulation models, so the smoke test checks that synthesis
keeps the design's function, not that reading.

The smoke test passes on dd5747c (``make netlist-smoke``, 17 min 27 s, with
52,545 TRELLIS_FF and 35,381 LUT4) and passed on 7fcdaf7 (17 min 30 s on a
machine running place and route beside it). Synthesis and ``write_verilog``
took 3 min 30 s (52,100 TRELLIS_FF, 35,057 LUT4, 8,697 CCU2C, 201 DP16KD, 86
MULT18X18D, a 60 MB netlist), the Verilator build 13 min and the case 56 s of
wall time for 410 us. All 29 checks of the smoke case pass: the control outputs
known after the power-on reset, 8 triggers with 9 LINE frames on each link, the
trigger period, the ARP answer, the session, three register reads and no unknown
output. The same run passed on 4b75b7a. The case ends before the cameras lock
(about 5.2 ms with the lane training), so no object reaches the netlist's
labeler, cutter or classifier.

Crossing ports
--------------

Every port behind a clock crossing carries assertions that no transfer is taken
while the logic on either side is in reset, as the crossing resets rule of the
clocks and resets section requires. ``tb/bind/crossing_checks.sv`` binds one
checker into every instance of each crossing primitive, so the checks run
wherever the primitive runs, in the top-level testbench and in the unit
testbench below. Verilator evaluates them with ``--assert`` and stops the run at
the first failure. Each side takes both resets, its own and the other side's,
through a copy at its own clock, so a port stays live for two to three of that
side's clocks after either reset asserts. The assertions require the port to be
held from the third edge of the reset on, which the fourth edge in a row that
finds the reset high samples, and they make no exception for the side's own
reset.

==========================  ===========================================================
Primitive                   Assertions
==========================  ===========================================================
``cdc_async_fifo``          ``write_ready`` low from the third write clock edge of
                            either side's reset, and ``read_valid`` low from the
                            third read clock edge of either
``cdc_held_register``       ``source_ready`` low from the third source edge of either
                            side's reset, and no ``target_update`` from the third
                            target edge of the target's own reset
``cdc_pulse``               ``source_ready`` as for the held register, and no
                            ``target_pulse`` from the third target edge of the
                            target's own reset
``cdc_register_bridge``     no ``cfg_write`` or ``cfg_read`` issued while the domain is
                            in reset (one issued at the last edge before it may be
                            seen at the first edge in it), no access answered OK that
                            the domain did not carry out, and (``bridge_checks.sv``)
                            no change of the strobes, address or data between domain
                            clock edges
==========================  ===========================================================

``tb/bind/crossing_edge_checks.sv`` binds a second checker into every FIFO, held
register and pulse. It records each rising edge of each side's clock and fails
when a port of that side (ready, valid, ``peer_reset``, update, value, pulse,
and the read data while ``read_valid`` is high) or a FIFO pointer of that side
(``write_binary`` and ``write_gray``, ``read_binary`` and ``read_gray``) changes
at any other time, whatever the phase of either reset. Both bind files and
``bridge_checks.sv`` are bound in the crossing port testbench and every
top-level case, and the edge checks in ``peer_reset_phase_tb`` and
``fifo_write_reset_tb`` of ``make lib-sim``.

``tb/bind/reset_length_checks.sv`` binds a third checker into every FIFO, held
register and pulse, wherever the edge checks are bound. It fails when either
reset falls before six rising edges of each side's clock have found it high,
which is six clocks of the slower side as the crossing resets rule requires.
The power-up pulse, which no edge has found low before, is exempt, because
every reset copy starts set from the configuration; the power-on resets of the
host, core and sram domains end two to four clocks after their clocks start.
A reset that is still high when the run ends is not checked
(``+reset_lengths`` lists the pulses that pass and the exempt ones). The run
``reset_too_short`` of ``make lib-sim`` holds the write reset of
``peer_reset_phase_tb`` for five clocks of the slower side and must fail on it.

``tb/lib/peer_reset_phase_tb.sv`` (``make lib-sim``) drives a FIFO, a held
register and a pulse crossing with traffic while the other side's reset
asserts at 31 phases of each side's clock (24 even steps, and 0, 1 and 2 ps,
half a period plus and minus 1 ps and 1 and 2 ps before the next edge), alone
or overlapping with the side's own reset, at 60 and 120, 150 and 120, 125 and
120, and 150 and 60 MHz both ways. Each request is held for 7 to 20 clocks of
the slower side, so that every reset lasts at least the six clocks that the
rules require. The logic behind each port takes every bit that changed within
1 ns of an edge as old or new at random, and it drops a word that it takes at
an edge at which it sees ``read_peer_reset``. FIFO words carry a checksum, and
the scoreboards fail on a torn, stale, repeated, reordered or never written
word, on a word accepted in the lag of a reset (after either reset asserted,
while the write port is still live) that is read, on a missing word written
after both sides are out of reset, on a held write that is lost with no target
reset near it, on an update that carries a torn or unwritten value or that no
write caused, and on a pulse that no source pulse caused. A run without resets
checks that a pulse arrives four to five target clocks after its source edge
and that a held value is sampled within six. The primitives of b0f700c, whose
sides were cleared at once by their own resets and whose held register's
target followed the source's reset, fail 96 of its 120 tests, every test with
a reset (ports and pointers that change between edges and held writes that
give no update). A planted peer reset synchronizer that asserts at once must
fail it.

``tb/lib/fifo_write_reset_tb.sv`` (``make lib-sim``, depths 16 and 32) asserts
the write side's own reset at 15 phases from 1 ps to 2 ns before a write edge
and at 7 even steps over the rest of the write period, while the FIFO holds
unread words and a write is offered at that edge. It runs at 60 to 150, 60 to
120, 125 to 124 and 150 to 60 MHz, and each phase four times: with a writer
that drops its offer from the edge after its reset, as the units do, or one
that keeps offering until the port refuses, and with the read side stalled or
reading. A model bound into the FIFO's storage takes the bank write enables,
the write address and the data at every write edge, each bit that changed
within 1 ns of the edge old or new at random. It fails on a write that lands
off the slot that the write pointer took at the last edge, on a write over a
word that the read side can still read, and on a word read that the model does
not hold in that slot. The scoreboard fails on a word written in the lag of
the reset that is read, on a reordered, stale or never written word, on a word
accepted after the reset that never arrives, and on ``write_ready`` high from
the third write edge of the reset. The FIFO of b0f700c fails all four pairs at
both depths, with 95 to 111 writes in a pair off the write pointer and 9 to 24
over an unread word. In five of the eight runs the read side took a word that
the storage no longer held, which is the failure of row X2 of the design
review.

``tb/lib/fifo_tb.sv`` and ``tb/lib/toggle_tb.sv`` gate their handshakes with
each domain reset taken through a register, as the units do, so that
transfers meet the lag of a reset, and they hold every reset for at least six
clocks of the slower side. ``toggle_tb`` resets the source twice, the second
time within a source clock of a write taken with ``source_ready`` high after
the first, and requires the held register to deliver that write (row X3 of the
design review). The second reset starts 1.4 to 9.6 target clocks after the
first ends, depending on the pair. The held register of b0f700c misses the
write in all eight cases. It also asserts the target's reset within a target
clock of a write, and no update or pulse may appear from the third edge of
that reset on.

The planted faults of ``make lib-sim`` for the crossing resets, each of which
must fail its testbench with the given message, are these. The first three run
``fifo_write_reset_tb`` and the held register and pulse faults ``toggle_tb``.

================================  ===============================  =======================================
Run                               Planted fault                    Message
================================  ===============================  =======================================
``fifo_write_reset_async``        FIFO write side cleared at once  ``the write pointer addressed``
                                  by its own reset
``fifo_write_reset_async_edges``  the same                         ``write side port ... changed between
                                                                   write clock edges``
``fifo_write_own_reset``          FIFO write side without its own  ``write_ready high ... write edges into
                                  reset copy                       the write reset``
``fifo_own_reset_ready``          the same, in ``fifo_tb``         ``write_ready asserted three write
                                                                   clocks into a write reset``
``fifo_own_reset_stale``          the same, in ``fifo_tb``         ``stale word``
``fifo_read_own_reset``           FIFO read side without its own   ``read_valid asserted three read clocks
                                  reset copy, in ``fifo_tb``       into a read reset``
``fifo_no_peer_reset``            FIFO read side without its peer  ``read_valid asserted three read clocks
                                  reset, in ``fifo_tb``            into a write reset``
``held_toggle_reset``             held register's toggle cleared   ``FAIL held register, two source
                                  by the source's reset            resets close together``
``held_no_peer_reset``            held register's source without   ``source_ready high while a side is in
                                  its peer reset                   reset``
``held_target_own_reset``         held register's target without   ``target_value reads ... after a reset,
                                  its own reset                    before any update``
``held_update_in_reset``          held register's target updating  ``target_update during target reset``
                                  in its own reset
``pulse_own_reset``               pulse target not masked by its   ``target_pulse during target reset``
                                  own reset copy
``reset_too_short``               write reset held for five        ``write_reset lasted ... fewer than 6
                                  clocks of the slower side, in    of the slower clock``
                                  ``peer_reset_phase_tb``
================================  ===============================  =======================================

``tb/lib/bridge_reset_phase_tb.sv`` (``make lib-sim``) drives writes and reads
through one bridge at 20, 60 and 80 MHz domain clocks against 125 MHz, with the
domain reset asserted over the whole strobe cycle in small steps down to 1 ps
from either edge, 0 to 7 edges into an access, and with the domain clock
stopped before or after the reset and restarted with accesses pending. A
register file on a power-on reset takes the bridge's outputs at every edge,
each bit that changed within 1 ns of the edge old or new at random. After every
answer only the addressed register may differ from the model, no strobe may
carry an address or data that the host never sent, and the read-back after
the reset must be answered OK. A second run lets the reset request end before
the next domain edge. The bridge before b616be1 fails all nine tests, and two
planted faults (the asynchronous clear put back, the acknowledge hold taken
out) must fail.

The pins cannot reach a port in the first cycle after a reset ends, so
``tb/units/crossing_ports/crossing_ports_tb.sv`` builds each crossing of the
image as the image uses it, with its width, depth and the clocks of its two
domains, and both resets made by a reset synchronizer as in the image. It holds
each side in reset alone, then both, for 6 to 12 clocks of the slower side,
with traffic on both ports, and accesses each port in the first cycle after
each reset ends as that port sees it:

* a FIFO write is offered in the first write cycle after the write reset ends
  and after the peer reset of a read reset ends, and held until taken, and the
  read side is ready in its first cycle. Every word offered so must arrive
  exactly once, no word may arrive that is stale, repeated or never written,
  and only words taken before a reset may be lost. A word taken after either
  reset asserted, before the write port refuses, must never arrive.
* a held-register write is made in the first source cycle after each reset
  ends, and again in the first cycle in which ``source_ready`` is high. It must
  arrive when ``source_ready`` was high in that cycle and must not arrive when
  it was low, and no update may appear that no write caused. A write taken
  before a source reset must arrive, and one made just before each target
  reset must not update the target in that reset.
* the line writer's queue must refuse words while the sram side of its FIFO
  is in reset.
* a bridge access is started in the first host cycle and in the first domain
  cycle after a domain reset ends. It must be carried out once and answered
  OK. An access during a long reset must fail and not be carried out, and one
  caught on its way by a reset must fail and not be issued in the reset.

============================  =========================  ============
Port test                     Crossing of the image      Clocks (MHz)
============================  =========================  ============
``records``                   object records, per view   60 to 120
``line_words``                line words, per view       60 to 150
``read_requests``             patch read requests        120 to 150
``read_returns``              read returns               150 to 120
``received_frames``           received frames            125 to 125
``streams``                   result and patch streams   120 to 125
``line_status``               committed line, per view   150 to 120
``lost_objects``              objects lost to a core     120 to 125
                              reset
``bridge_camera``             register bridge, cam_a,    125 to 60
                              cam_b
``bridge_sram``               register bridge, sram      125 to 150
``bridge_core``               register bridge, core      125 to 120
``line_writer_queue``         line writer's queue and    60 to 150
                              line words
============================  =========================  ============

``make -f mk/crossing_ports.mk crossing-ports-sim`` builds the testbench with
the primitives as they stand, which must pass, and then with nine planted
faults in copies of them, each of which must stop the run on its own
assertion: a FIFO write side that ignores the read side's reset, a read side
that ignores the write side's, a write side that ignores its own reset, a
write side cleared by its own reset at once, a held register whose source
ignores the target's reset, a held register whose target ignores its own
reset, a bridge whose domain side is not reset, a bridge whose domain side is
cleared by the domain reset at once, and a line writer queue
(``line_store_input``) that stays ready in a reset.

The last fault is the queue as it stood on bc81765. Its ``fifo_ready`` did not
depend on its reset, so while the sram side was in reset the line writer kept
writing words that the queue discarded, and the lines were lost without the
count that the sram row of the reset outcomes requires. The top-level sram
resets read both line writers' DROPPED and ABORTED as 0 against the model's 2
and 1, and the queue now refuses words in a reset.

With the primitives of 956dd66 (``make lib-sim crossing-ports-sim``), every
testbench of ``make lib-sim`` passed and each of its 25 bad inputs and planted
faults failed with its message. The 12 port tests passed 4,597 checks with the
edge checker bound, and each of the nine planted faults stopped its run on its
own assertion. The primitives of b0f700c stop the port tests at the first
source reset, where ``source_ready`` falls between source clock edges.

=================================  ==========  ========================
Testbench (depths)                 956dd66     b0f700c
=================================  ==========  ========================
``fifo_tb`` (16, 4)                42 of 42    42 of 42 (depth 16)
``fifo_write_reset_tb`` (16, 32)   4 of 4      0 of 4
``toggle_tb``                      72 of 72    56 of 72
``peer_reset_phase_tb``            120 of 120  24 of 120
``crossing_ports_tb``              pass        stops at the first reset
=================================  ==========  ========================

``fifo_tb`` passes with the FIFO of b0f700c, because that FIFO holds its ports
earlier than the rules require. The top-level build binds the same checkers.
On dd5747c none fired in the cases listed under Results, and the top-level
cases have not run with the checkers of this section.

Hold check
----------

nextpnr-ecp5 0.11 reports a setup figure (Fmax) for each clock and no hold
slack, and its route delay to a pin on a primary clock reads as zero. The routed
image is therefore checked for hold by ``scripts/hold_check.py``. You run it on
the committed seed's route with::

    make hold-check

or on another routed design with ``make hold-check HOLD_ROUTED=<routed.json>``.
The check writes each clock's worst path to ``build/hold/figures.json``, the
slack of every checked path end to ``build/hold/endpoints.tsv`` and the crossing
figures of the next section to ``build/hold/crossings.json``. It exits non-zero
on a negative slack, and also on a missing file, a clock net that it cannot
trace, a data net that is not routed to one of its loads, a cell type without a
hold model, a combinational loop or a design built for another device or speed
grade.

Method
~~~~~~

The check loads the routed design into nextpnr (``--run``) and reads back every
cell, the pips on the route to every sink with nextpnr's least and greatest
delay for each pip, and the route trees of the nets that reach clock pins. It
compares the greatest sum with nextpnr's own route delay for every timed sink
that it can follow back to the driver, and stops if the two differ. Cell figures
come from the Trellis timing database for speed grade 8, the source of nextpnr's
own figures, and are taken the way nextpnr takes them (the lesser of rise and
fall at each end of a range, the slice figures split into LUT and carry cells).
For a path between two registers clocked from the same net the hold slack is

.. code-block:: text

   slack = launch clock latency (least) + clock to output (least)
           + cell and route delays (least)
           - capture clock latency (greatest) - hold time (greatest)
           + shared clock path credit

The clock latency of a pin is the routed delay from the driver of its clock net
(the DCCA of a primary clock) to the pin. The part of the clock route that the
launch and capture pins share has one delay for both, so the difference between
its greatest and least delay is given back as credit. The earliest arrival of
each launch clock is first propagated through the whole netlist, which bounds
the slack of every path end from below. The path ends with the lowest bounds are
then traced back one launch register at a time with the credit, until no bound
left can be worse than the worst exact slack of its clock or of its capture cell
type. A negative bound is always traced, up to ``--refine-limit`` of them, and
one left untraced counts as a failure.

==================  ========================================  ==============================================
Register            Launch (clock to output)                  Capture (hold time)
==================  ========================================  ==============================================
TRELLIS_FF          CLK to Q (SLOGICB)                        DI, M, CE, LSR (SLOGICB)
LUT RAM             WCK to F (SDPRAME), not timed by nextpnr  WD, WAD0 to WAD3, WRE (SDPRAME)
DP16KD              DO of each half (REGMODE table)           every input of each half (REGMODE table)
MULT18X18D          P, when nextpnr counts it as clocked      A, B, CE, RST, SIGNED, when clocked
IOLOGIC, SIOLOGIC   INFF, RXDATA (IREG, IDDRX1F, IDDRX2F)     TXDATA, TSDATA, CE, LSR (OREG, TSREG, IREG,
                                                              ODDRX2F)
==================  ========================================  ==============================================

An I/O cell mode or pin that the database does not cover gets nextpnr's fixed
figures, 0.5 ns clock to output and 0 ns hold. This applies to the ODDRX1F and
IDDR71B registers and to the delay line controls (LOADN, MOVE, DIRECTION), and
the report counts these pins as placeholder figures. The multiplier's table is
chosen from its register set as nextpnr does, and every one of its registers is
timed on CLK0. The report counts the multipliers whose register set has no table
of its own.

Clock routes
~~~~~~~~~~~~

nextpnr routes a primary clock from its DCCA to the quadrant wire (for example
``G_LLPCLK4``), then binds each spine (``G_VPTX``), tap (``L_HPBX``,
``R_HPBX``) and branch (``G_HPBX``) wire that the clock uses without the fixed
connection that drives it from the level above. The check joins each such wire
to its driver from the Trellis description of the clock network, with no delay
of its own, and follows the pips from the branch to the slice clock
(``CLK0_SLICE`` to ``CLK3_SLICE``), the block RAM clock or the I/O cell clock
(``JCLKA_IOLOGIC``). The report gives the number of clock pins and the latency
range of every clock net that it traced.

A clock net that has no route at all, or one whose route cannot be followed to
a clock pin, fails the check with the net's name and the wire where the trace
stopped. The registers on it are counted as not checked, and every other clock
is still checked and reported, so that one missing clock does not hide the
others' slack.

The full image's core clock is such a net. nextpnr's global router gives a
DCCA net that reaches any load other than a slice clock, a LUT RAM write clock
or an I/O cell clock (a block RAM clock counts as such a load) one of the eight
globals 0 to 7, and gives every other DCCA net the lowest free global, so nets
that need none of the first eight can still take them. In the log it visits the
DCCAs in the reverse order of their promotion, which is by number of loads, so
the core clock comes last. The full image has nine global clock nets. Both ref60 nets,
the SRAM clock output and RXC take globals 0 to 3, the sram, host and camera
clocks take 4 to 7, and the core clock finds no free global among the first
eight and is skipped without a warning. The general router never routes a
global net, so the core clock stays unrouted while the timing report still
gives it an Fmax. The nextpnr log shows it as a missing line under ``Routing
globals`` for every seed of the full image.

Single-valued figures
~~~~~~~~~~~~~~~~~~~~~

The hold time is always the greatest value of its range. The database gives the
I/O cell figures as one value, and the report lists every single-valued cell arc
in use. The pips of the primary clock network have no class in the database, so
nextpnr gives each of them a default 50 ps as both its least and its greatest
delay. Clock skew on a primary clock is therefore only as good as that model,
which puts every clock pin of the routes below between 0.25 and 0.34 ns from its
DCCA. Where a pip class has a least delay above its greatest, the lesser is used
for arrival and the greater for clock latency. The report gives the share of
single-valued pip delays.

Run time
~~~~~~~~

Reading the full image into nextpnr takes about two minutes and the dump
another one and a half, on a machine shared with other runs. The dump is kept in
the work folder with the digest of the routed design and of the code that wrote
it, and a later run on the same route reuses it, so the analysis alone takes
about 40 s.

What the check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths between different clock nets are crossings and are skipped here. The
  report counts them for each pair of clocks, and the crossing check below
  bounds their latest delay. A clock that reaches registers through two nets
  (before and after its DCCA, for example) counts as two clocks.
* A path from a rising to a falling edge, or back, is checked as if both were
  the same edge, which is pessimistic by half a period. The report counts them.
* Inputs that have no hold arc in nextpnr are listed as UNCHECKED with the
  number of launch clocks that reach them: the PLL's dynamic phase and reset
  inputs, the CLKDIVF and ECLKSYNCB controls, DCCA enables and output pads
  driven from the fabric. Inputs of registers on an untraced clock are listed
  the same way.
* Paths from input pads, PLL outputs used as data, registers on an untraced
  clock and other unclocked sources are counted and not checked.
* The pad side of the I/O cells (pad to register and register to pad) and the
  edge clock side of the gearing registers belong to the I/O budget.
* There is no derate for on-chip variation, no clock jitter or uncertainty and
  no corner other than the database's least and greatest figures. You can add a
  margin to every hold time with ``--extra-hold`` in ns.
* The routed design is read from a JSON file that nextpnr wrote with
  ``--write``, so an out-of-context design, whose clock nets have no driver,
  cannot be checked.

Results
~~~~~~~

``make hold-check-test`` routes the test design in ``tests/cases/hold/`` (seed
1), which has registers of every type in the table above, a LUT RAM, a
falling-edge register, a second clock routed in the fabric that two bare
registers sample, and an asynchronous FIFO of the crossing library into a third
clock, with a reset synchronizer on its read side. It requires the check to pass on that route and to fail, each with its
own message, on bad inputs:

=================  ===============================================  ==========================================
Case               Input                                            Expected message
=================  ===============================================  ==========================================
good               the routed test design                           ``PASS`` and the DP16KD, MULT18X18D and
                                                                    IOLOGIC capture types, one crossing path
                                                                    end into the fabric clock
raised_hold        the same, ``--extra-hold 0.5``                   ``path ends with negative hold slack``
missing_route      a routed design that does not exist              ``is missing``
unrouted           the route of net ``shift[3]`` removed            ``is not routed to``
clock_unrouted     the route of the first clock net removed         ``has no route at all``, and ``PASS`` for
                                                                    the FIFO's read clock
other_grade        the speed grade setting changed to 6             ``arch.speed``
crossing_unlisted  the crossing figures of the good case            ``UNLISTED`` for the bare registers only,
                                                                    and the FIFO's Gray code, data and reset
                                                                    rows met
crossing_bound     the same, with the FIFO's read clock at 2 GHz    ``MISSED`` for the FIFO
=================  ===============================================  ==========================================

On the last run (``make hold-check-test`` on the working tree after aedf844) all
eight cases behaved as expected. The test design gave these worst hold slacks:

=================================  =========  ================
Clock net                          Path ends  Worst hold slack
=================================  =========  ================
``$glbnet$clk_a$TRELLIS_IO_IN``    181        +0.349 ns
``$glbnet$clk_c$TRELLIS_IO_IN``    27         +0.351 ns
``clk_b$TRELLIS_IO_IN``            1          +0.351 ns
=================================  =========  ================

The FIFO is the crossing library's, so these figures move when it changes. Its
worst crossing delays were 0.91 ns (Gray code), 1.89 ns (data) and 1.17 ns
(reset assertion) into the third clock.

The full image was checked on the seed 1 route of ``make -f mk/flow.mk
pnr-seeds``, which was made from an older working tree (between 6f0e862 and
2f28600), with ``make hold-check`` on the working tree after aedf844. Every
clock net but one was traced. The check fails on that one:

.. code-block:: text

   hold_check: FAIL clock net $glbnet$core_clock has no route at all, so none of its
   29898 loads is connected. Its 31900 launch and 58455 capture pins on 29898 clock
   pins are not checked.

====================================  ===========  =====================  =========  ================
Clock net                             Clock pins   Latency (ns)           Path ends  Worst hold slack
====================================  ===========  =====================  =========  ================
``$glbnet$cam_a_clock``               6,534        0.250 to 0.334         16,715     +0.349 ns
``$glbnet$cam_b_clock``               6,535        0.250 to 0.334         16,718     +0.349 ns
``$glbnet$cam_a_ref60``               7            0.324 to 0.334         11         +0.402 ns
``$glbnet$cam_b_ref60``               7            0.324 to 0.334         11         +0.359 ns
``$glbnet$sram_clock``                3,153        0.250 to 0.334         8,481      +0.349 ns
``$glbnet$host_clock``                4,140        0.250 to 0.334         12,206     +0.349 ns
``$glbnet$rgmii_rxc$TRELLIS_IO_IN``   126          0.274 to 0.334         392        +0.349 ns
``$glbnet$board.sram_clock_out``      1            0.300                  0          none
``$glbnet$core_clock``                29,898       no route               0          **not checked**
====================================  ===========  =====================  =========  ================

The 54,534 path ends of the seven clocks with register paths have no negative
slack, and 126 of them use placeholder figures. Hold time of the core clock, and
of any path into or out of its registers within the core clock, is unknown until
the core clock is routed.

Crossing check
--------------

Every path that starts on one clock net and ends on another is a crossing, and
its latest routed delay must stay within the bound of its synchronizer. You run
the check on the committed seed's route with::

    make crossing-check

It runs the hold check for its crossing figures, whatever its hold verdict, and
then ``scripts/pnr_report.py`` with ``--crossings``, which writes
``build/hold/crossings.md``. It fails on a crossing over its bound, on a path
between two clocks that no listed synchronizer takes, and on a pair of clocks
for which nextpnr reports a path that the crossing figures do not cover.

Method
~~~~~~

The latest delay of a path is the launch register's greatest clock to output,
plus the greatest delay of every cell and route on the path, plus the setup
time of the capture register. The clock latency of both ends is left out,
because the two clocks have no phase relation. The latest arrival of every
launch clock is propagated through the netlist as the earliest is for hold, and
each path end that a foreign clock reaches is given to one crossing signal. The
signal is taken from the register that captures it and, for data, from the
register or RAM that launches it.

=========================  ============================================================  ================================
Signal                     Capture (and launch)                                          Bound
=========================  ============================================================  ================================
Gray code                  first synchronizer register of a FIFO pointer or a clock      the smaller of the two periods
                           monitor count (``*gray_meta``), fed by one register with no
                           logic between
toggle                     first register of a toggle chain (``target_chain``,           one target period
                           the camera receiver's ``position_chain``), with no logic
                           before it
request or acknowledge     first register of the register bridge's ``request_chain``     one target period
                           and ``ack_chain`` and the clock monitor's ``locked_sync``,
                           no logic before it
reset assertion            the asynchronous reset of a reset synchronizer register       one target period
peer reset                 first register of a peer reset synchronizer                   one target period
                           (``peer_chain``), fed by one register with no logic between
data                       any register fed from a FIFO's LUT RAM storage, a held        two target periods
                           register's or a register bridge's data registers, or the
                           camera receiver's ``position_current``
not synchronized           any other path end between two clocks                         none, always a failure
=========================  ============================================================  ================================

A Gray-coded pointer changes one bit per source clock, so a receiver sees the
old or the new value only if every bit arrives within one source period, and
the bound also keeps the skew below one target period. A toggle, level, reset or
peer reset affects only when the target sees it, and one target period keeps that within
the clock counts of the crossing rules (a held register written at most once
every seven target clocks, the register bridge's four host clocks of grace).
Data is sampled no earlier than two target clocks after its control bit reaches
the first synchronizer register (the FIFO's read pointer compare, the held
register's update, the bridge's access), and it was written no later than that
bit, so two target periods bound it.

Results
~~~~~~~

On seeds 3, 5 and 6 of the ninth route (9b0f61c, ``runs/pnr-image-9.md``)
every one of the 80 crossing groups meets its bound, the peer reset
synchronizers among them, and the hold check passes on 124,284 path ends.

On the seed 1 route of an early full image (the same run as above, ``make
crossing-check``) the check finds 71 crossing signals between 24 pairs of
clocks. The 65 listed ones meet their bounds. The one closest to its bound is
the reset assertion from the core clock into the sram clock (5.07 ns of
6.67 ns), and the longest is the FIFO data from camera B into the core clock
(7.51 ns of 16.67 ns). Six are not synchronized, so the check fails:

===========  ===========  ===========================  =========  ==========================================================
From         To           Finding                      Path ends  Worst path
===========  ===========  ===========================  =========  ==========================================================
cam_a_ref60  cam_a_clock  no synchronizer              5          PLL lock register to the asynchronous resets of the lane
                                                                  gearboxes and of the receiver's ``lock_lost``
cam_b_ref60  cam_b_clock  no synchronizer              5          the same for camera B
cam_a_ref60  core_clock   logic before a synchronizer  1          PLL lock register through a LUT to ``locked_sync`` of
                                                                  the clock monitor
cam_b_ref60  core_clock   logic before a synchronizer  1          the same for camera B
core_clock   host_clock   no synchronizer              27         the result FIFO's write pointer straight into the read
                                                                  enable of the next FIFO
host_clock   core_clock   no synchronizer              317        the read pointer of one result FIFO into the write side
                                                                  of the next
===========  ===========  ===========================  =========  ==========================================================

The two result FIFO rows are the second result stream crossing of that older
working tree, which d316aac has since removed. The ref60 rows are paths between
two outputs of one camera PLL at the same frequency, which the specification's
crossing table does not list. The core clock's crossings are measured even though
the core clock has no route, because the check leaves the clock latency out. The
full table is in ``build/hold/crossings.md``.

What the crossing check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The signal of a path end is found from register and file names of the
  crossing library. A synchronizer written outside the library is reported as
  not synchronized unless its register names are added to the check.
* The bound of a reset assertion is a rule of this check and not yet of the
  specification.
* Skew between the bits of one Gray code is bounded only through the latest
  delay, not measured.
* The crossings inside a block RAM with its two ports on different clocks are
  not paths and are not checked.
