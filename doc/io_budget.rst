==================
I/O timing budgets
==================

Every external interface of the board is budgeted by calculation, because
nextpnr times neither the I/O pins nor the paths between clocks. The SRAM has
its own budget in the SRAM controller section, and the other interfaces are
budgeted here.

Each budget is a table of contributions in nanoseconds. A positive figure adds
to the margin and a negative one takes from it. The margin is what is
left after the last row. A figure that comes from a typical part, from a guess
or from a data-sheet table that has not yet been read in the data sheet itself
is marked *(assumed)*, and the document and table that must confirm it are
named. Where the routed design can supply a figure, the budget uses the bound of
a routed check instead, and ``scripts/io_budget_check.py`` reads the figure back
from the routed design and fails when it is outside that bound.

Camera Link receive
===================

Each camera sends four lanes at 420 Mb/s (7 x 60 MHz), so a bit lasts
2.381 ns. Every lane enters an IDDR71B that samples it at both edges of the
210 MHz edge clock. One dynamic phase step of the camera PLL moves the edge
clock by an eighth of a bit (0.298 ns, the platform section, Dynamic phase).
The receiver centres the sampling phase on the eye of lane X3, the only lane
whose control bits it can judge, and the other three lanes must lie in the same
eye (the camera receiver section, Alignment).

Eye at the gearbox
------------------

The worst lane is the one whose bits sit furthest from those of X3. Its bits
can be displaced against X3 by the whole spread of the serializer's pulse
positions, because centring on X3 removes X3's own offset but none of the
others'.

=========================================================  =======  ============================================
Contribution                                               ns       Source
=========================================================  =======  ============================================
half a bit                                                 +1.190   420 Mb/s
serializer pulse positions, spread between two bits        -0.700   DS90CR285 data sheet, Transmitter Switching
                                                                    Characteristics, TPPos -0.40 to +0.30 ns at
                                                                    66 MHz *(assumed for the camera's serializer)*
cable pair-to-pair skew and intersymbol interference       -0.200   10 m cable *(assumed)*
board mismatch between pairs                               -0.030   pairs matched to 5 mm *(assumed)*
edge clock and input path skew between lanes               -0.050   bound of ``camera_lane_skew``
edge clock jitter and duty-cycle error                     -0.100   both edges sample *(assumed)*
phase step, half of 0.298 ns                               -0.149   platform section, Dynamic phase
IDDR71B setup or hold                                      -0.150   ECP5 and ECP5-5G Family Data Sheet, External
                                                                    Switching Characteristics, 7:1 LVDS inputs
                                                                    *(assumed)*
margin                                                     -0.189   **not met**
=========================================================  =======  ============================================

The worst-case sum misses by 0.19 ns. Without the cable and board rows the
receiver leaves 0.041 ns for the interconnect. A Channel Link receiver leaves a
receiver skew margin (RSKM) of 0.40 ns for the same transmitter at 66 MHz
(DS90CR285/DS90CR286 data sheet, Receiver Switching Characteristics, and the
*Specifications of the Camera Link Interface Standard for Digital Cameras and
Frame Grabbers*, version 2.0, section 7.0, Chipset Criteria), and a cable that
uses that allowance is compliant. It is taken as the figure at 60 MHz too
*(assumed)*, because the margin can only grow at the lower rate. Centring on
X3 instead of on the clock costs the pulse-position spread twice, and that is
the cause of the miss. It follows from the camera clock pin feeding only its
PLL (design review R5). The bits of one serializer track each other closely, so
the root-sum-square of the same rows leaves 0.42 ns, but the budget is the
worst-case sum.

Two remedies keep the pinout. A camera whose serializer specifies the skew
between its outputs can replace the TPPos row, which is the largest. Otherwise
the lanes need their own input delay, trained against the centre that X3 gives,
which the platform layer does not have.

The eye sweep itself needs a run of three consistent phases (0.893 ns) on X3 (the
camera receiver section, Alignment). X3's own eye is 2.381 - 0.700 (its bits'
pulse positions) - 0.100 (intersymbol interference) - 0.100 (jitter) - 0.300
(setup and hold) = 1.181 ns, so bit alignment is **met** with 0.288 ns to spare.

Word boundary from ref60
------------------------

The aligner finds the phase at which sclk rises with ref60, adds four steps
(half a bit) and takes that as the target phase for whole camera words (the
platform section, Word alignment). The target error is the distance between the
target and the centre of X3's bits. It is late when the target lies after the
centre.

=====================================================  =====  ======  ======================================
Error term                                             Late   Early   Source
=====================================================  =====  ======  ======================================
X3 bits against the camera clock at the pins (TPPos)   0.400  0.300   DS90CR285 data sheet *(assumed)*
cable skew between the clock pair and X3               0.100  0.100   *(assumed)*
board mismatch                                         0.030  0.030   *(assumed)*
crossing found to one step only, always after it       0.298  0       camera receiver section, Alignment
PLL phase between CLKOP and CLKOS, jitter of both      0.100  0.100   ECP5 and ECP5-5G Family Data Sheet,
                                                                      sysCLOCK PLL Timing *(assumed)*
routed offset after ``REF60_PHASE_STEPS``              0.149  0.149   bound of ``camera_ref60_offset``
clock insertion outside nextpnr's model                0.300  0.300   *(assumed)*
total                                                  1.377  0.979
=====================================================  =====  ======  ======================================

The insertion outside nextpnr's model is that of ECLKSYNCB, CLKDIVF, the DCCA
and the primary network on the sclk path, which nextpnr counts as 0.15 ns. The
platform section allows half a bit (1.190 ns) on either side and asks for at
least a quarter of a bit (0.595 ns) to be left. Below that it names a loop on
the board that brings ref60 back into an IDDR71B of a spare pair, so that ref60
is deserialized exactly as a data lane. The eye sweep of the camera
receiver tolerates more, because it dwells seven steps either side of the target
and keeps only phases at which LVAL is exactly 2,048 clocks long. With X3's eye
of 1.181 ns (four phases) the correct eye stays whole in that window up to about
five steps (1.488 ns) of error. A neighbouring eye that enters the window
samples every bit one bit early or late. One bit late puts the spare bit in
LVAL's place and always fails. One bit early puts FVAL in LVAL's place, and
when the camera drives FVAL equal to LVAL that eye passes the test, is as long
as the correct one from about two steps (0.595 ns) of early error, and can be
chosen.

===============================================  =========  ==========  ============
Tolerance                                        Late       Early       Result
===============================================  =========  ==========  ============
platform section, half a bit                     -0.187     +0.211      **not met**
eye sweep, about five steps                      +0.111     +0.509      met
eye sweep when FVAL follows LVAL                 +0.111     -0.384      **not met**
===============================================  =========  ==========  ============

The margins rest on the assumed insertion and PLL rows. On the board you can
measure the target error directly. The ALIGNMENT register holds the eye map of
the last sweep, bit *i* for the phase *i* - 7 steps from the target, so seven
less the bit at the centre of its run of consistent phases is the target error
in steps, positive when late. Record it for every camera and cable
in the release, together with the margin that is left.

The routed design gives the offset that ``REF60_PHASE_STEPS`` must cancel (see
Routed checks). It is the ref60 path from CLKOS to the sampling register, plus
the camera clock's path from its pad to the PLL, less the sclk path from CLKDIVF
to the register, less X3's path from its pad to its gearbox, plus the
difference of the edge clock's arrival at X3 and at CLKDIVF. The phase of ref60
is a whole number of steps modulo one camera period (56 steps), so a negative
correction is entered as 56 less its size.

RGMII receive
=============

The PHY sends RXC with its internal receive delay on, so RXC is centred in the
data at its pins. RXC enters on PCLKT6_0 and reaches the five IDDRX1F registers
through a DCCA and the primary network. Each data pin passes a DELAYG in
``SCLK_CENTERED`` mode, which delays it by the insertion of the primary clock
so that the centring holds at the register. That is the generic DDR input with
clock and data centred at the pins (GDDRX1_RX.SCLK.Centered, ECP5 and ECP5-5G
High-Speed I/O Interface). Both edges of RXC capture data, and the PHY's figures
apply to both.

=============================================  ======  ======  ====================================================
Contribution                                   Setup   Hold    Source
=============================================  ======  ======  ====================================================
PHY data valid around RXC (TsetupT, TholdT)    +1.20   +1.20   *Reduced Gigabit Media Independent Interface
                                                               (RGMII)*, version 2.0, Timing Specifics, with
                                                               integrated delay, for a typical Gigabit PHY
                                                               *(assumed part)*
board mismatch between RXC and the data pins   -0.05   -0.05   *(assumed)*
skew between the five receive paths            -0.10   -0.10   bound of ``rgmii_rx_skew``
IDDRX1F setup and hold at the pins             -0.52   -0.52   ECP5 and ECP5-5G Family Data Sheet, External
                                                               Switching Characteristics, GDDRX1_RX.SCLK.Centered
                                                               with a PCLK clock input *(assumed)*
margin                                         0.53    0.53    met with the DELAYG at 39 taps
=============================================  ======  ======  ====================================================

The data-sheet figures hold only with the delay at its ``SCLK_CENTERED``
value, which nextpnr's packer sets to 39 taps. A tap is about 25 ps
*(assumed)*, so the delay is about 0.98 ns. The packer uses an explicit
``DEL_VALUE`` in place of the mode's value, and the front end writes the
parameter's default of 0 into the netlist, so the platform layer sets
``DEL_MODE`` ``USER_DEFINED`` with ``DEL_VALUE`` 39 itself. With 0 taps the data
would reach the registers about 0.98 ns earlier than the data sheet assumes,
which leaves 1.51 ns of setup and -0.45 ns of hold. ``rgmii_rx_delay_taps``
requires the 39 taps on every receive pin.

RGMII transmit
==============

TXC and the five data pins leave from ODDRX1F registers on the host clock, TXC
fed with 1 and 0, so clock and data are edge-aligned at the FPGA's pins. The PHY
has its internal transmit delay on and moves TXC by about 2 ns inside, so at its
pins the data may still settle after the TXC edge and must stay long after it.
The figures below are those of a typical Gigabit PHY with its transmit delay on
*(assumed part)*. The ODDRX1F figure is the generic DDR output with clock and
data aligned at the pins (GDDRX1_TX.SCLK.Aligned).

=============================================  ======  ======  ====================================================
Contribution                                   Setup   Hold    Source
=============================================  ======  ======  ====================================================
data may settle until 0.90 ns after TXC        +0.90           typical PHY, transmit delay on *(assumed)*
half a TXC period at 45% duty                          +3.60   RGMII version 2.0, Timing Specifics (Duty_G)
data hold needed after TXC                             -2.70   typical PHY, transmit delay on *(assumed)*
ODDRX1F data invalid around the clock output   -0.30   -0.30   ECP5 and ECP5-5G Family Data Sheet, External
                                                               Switching Characteristics, GDDRX1_TX.SCLK.Aligned
                                                               *(assumed)*
skew between TXC and the data outputs          -0.05   -0.05   bound of ``rgmii_tx_skew``
board mismatch between TXC and the data pins   -0.05   -0.05   *(assumed)*
margin                                         0.50    0.50    met
=============================================  ======  ======  ====================================================

The same outputs keep the data within 0.40 ns of TXC at the PHY's pins, inside
the +-0.50 ns (TskewT) that RGMII version 2.0 allows a transmitter without
integrated delay, so a PHY that follows only the standard is met with 0.10 ns.

Valve links
===========

Each link sends a forwarded clock and a data line, both from ODDRX1F registers
on the core clock with equal halves, so every transition leaves at a rising edge
of the core clock. The forwarded clock is high for two core cycles and low for
two (30 MHz). Data changes with the falling edge of the forwarded clock and the
valve board samples it on the rising edge, so setup and hold each start from
half a bit (the valve link section).

=========================================================  =======  =================================================
Contribution                                               ns       Source
=========================================================  =======  =================================================
half a bit at 30 Mb/s                                      +16.667  valve link section
ODDRX1F skew between two outputs                           -0.300   GDDRX1_TX.SCLK.Aligned *(assumed)*
skew between the clock and data outputs                    -0.100   bound of ``valve_skew``
cable skew between the two pairs                           -1.000   *(assumed)*
valve board skew between its two receivers                 -1.000   *(assumed)*
valve board setup, and the same for hold                   -5.000   verification document, Valve board receiver
                                                                    (``SETUP_NS``, ``HOLD_NS``) *(assumed)*
margin, setup and hold alike                               9.267    met
=========================================================  =======  =================================================

MDIO and MDC
============

The MDIO master divides the host clock by 52 (``MDC_HALF_PERIOD`` = 26), so MDC
runs at 2.40 MHz. MDIO changes with the fall of MDC and the master samples read
data at the rise, through two synchronizer registers. MDC and MDIO leave from
fabric registers without I/O registers, and their output paths may differ by up
to 5 ns *(assumed)*. The limits are those of IEEE Std 802.3, clause 22
(22.2.2.11 and 22.3.4).

========================================  ===========  =========  ======================  ==============
Check                                     Need         Have       Margin                  Result
========================================  ===========  =========  ======================  ==============
MDC period                                400 ns       415.98 ns  15.98 ns                met
MDC high and low time                     160 ns       208 ns     48 ns                   met
MDIO setup to MDC, written by the FPGA    10 ns        208 ns     193 ns after skew       met
MDIO hold after MDC, written by the FPGA  10 ns        208 ns     193 ns after skew       met
read data, PHY valid within 300 ns        300 ns       387 ns     81 ns after the paths   met
read data hold                            0 ns         16 ns      16 ns                   met
========================================  ===========  =========  ======================  ==============

The host oscillator is taken as 50 ppm fast at most *(assumed)*, which would
make a 400 ns period 0.02 ns short of the clause's minimum, so the divisor is 52
and the period 416 ns, 415.98 ns at +50 ppm. The read sample is taken two to
three host cycles (16 to 24 ns) before the register edge that raises MDC, which
is 416 ns after the previous rise. The 387 ns leaves out the 5 ns of MDC output
skew, and the 81 ns leaves out 1 ns of board and 5 ns of input path as well.

ExSync and camera serial lines
==============================

ExSync leaves on CC1 of both cameras from one register of the line trigger, on
the core clock, through the LVDS output buffers. Its width is the host's setting
in core cycles of 8.333 ns. A setting of 12 or more meets the camera's least
high time of 100 ns (``EXSYNC_MIN_HIGH_NS`` of the verification document,
Camera Link source, *assumed*). The
paths to bank 7 and bank 2 differ by a few nanoseconds, which is negligible
against a 40 us line and small against the cameras' own trigger latency, which
is not known *(assumed)*.

The serial ports run at 9,600 baud from the host clock with a divisor of
13,021, so a bit lasts 104.168 us, 0.0013% long. The receiver finds the start
edge through two registers, at most 24 ns late, and samples each bit at its
middle. The stop bit is sampled 9.5 bits after the start edge.

=========================================================  =======  ============================
Contribution at the stop bit                               Bits     Source
=========================================================  =======  ============================
half a bit                                                 +0.500
camera's baud error, 2%                                    -0.190   *(assumed)*
divisor error and host oscillator, 63 ppm                  -0.001   50 ppm oscillator *(assumed)*
start edge found late, 24 ns                               -0.0002
margin                                                     0.309    met (32 us)
=========================================================  =======  ============================

Routed checks
=============

``scripts/io_budget_check.py`` loads the routed design in nextpnr, reads the
routed delay of every net between the I/O cells, the PLLs and the clock buffers,
and compares each figure below with its bound. It also checks the structure
that the budgets assume, for example that each RGMII and valve output leaves
from an ODDRX1F on a primary clock and that each lane is an IDDR71B on its
camera's edge clock. The check fails on any figure outside its bound, on a
structure it does not find, on a route that is incomplete, on a missing file and
on a bound in this table that it cannot parse. A check that cannot run, for
example because a clock net has no route, fails with its reason, and the other
checks still run and report their figures.

===================  ========  ======================================================
Check                Bound     Figure read from the routed design
===================  ========  ======================================================
camera_ref60_offset  0.149 ns  target error of each camera from the routed paths and
                               the ref60 phase that the PLL parameters give
camera_lane_skew     0.050 ns  spread of edge clock arrival less data arrival over
                               the four lanes of each camera
rgmii_rx_delay_taps  39 taps   DELAYG value of each receive pin, which must be equal
rgmii_rx_skew        0.100 ns  spread of RXC arrival less data arrival over the five
                               receive pins
rgmii_tx_skew        0.050 ns  spread of clock arrival plus output path over TXC and
                               the five transmit pins
valve_skew           0.100 ns  difference of the clock and data paths of each link
===================  ========  ======================================================

nextpnr 0.11 gives the primary and edge clock networks no delay from their
buffer to any load, so the clock skews it reports are zero by construction. The
skew checks therefore hold the structure and the paths into and out of the I/O
cells, and the skew of the clock networks in silicon is an assumed figure that
must fit inside each bound.

Running the check
-----------------

``make -f mk/iobudget.mk io-budget`` checks the routed image of the full flow
(``build/flow/seed1/routed.json``) when it exists, and otherwise routes the
packing netlist of ``make -f mk/pins.mk pack-check`` with seed 1 into
``build/iobudget/``. That netlist is now the whole image, so its own route is a
full place and route. The figures go to ``build/iobudget/figures.json``
together with the ``REF60_PHASE_STEPS`` value that would centre each camera.
Reading the full image into nextpnr takes about two minutes. The dump is kept
with the digest of the routed design and of the code that wrote it, and a later
run on the same route reuses it.

``make -f mk/iobudget.mk io-budget-test`` runs the check's own tests on a routed
design that you can name with ``IOBUDGET_TEST_ROUTED``, by default its own route
of the packing netlist:

* a tightened bound for ``rgmii_tx_skew`` must fail, and the committed bound must
  pass,
* a bound that cannot be parsed and a missing routed design must fail with their
  own messages,
* a copy of the routed design with the ref60 phase and the receive delays that
  the check advises must pass every check,
* a copy with the route of the core clock removed must fail ``valve_skew`` with
  ``has no route at all`` and still pass ``rgmii_tx_skew``.

All of them behaved as expected on the last run, on a copy of the earlier pin
plan route (the packing netlist with the core placeholder, seed 1), with
``make -f mk/iobudget.mk io-budget-test IOBUDGET_TEST_ROUTED=...`` on the
working tree after aedf844.

Last run
--------

The check has run on the seed 1 route of ``make -f mk/flow.mk pnr-seeds``, which
was made from an older working tree (between 6f0e862 and 2f28600), with ``make
-f mk/iobudget.mk io-budget`` on the working tree after aedf844.

======================  ================================  ==========  ================
Check                   Figure                            Bound       Result
======================  ================================  ==========  ================
camera_ref60_offset     camera A 1.594 ns, B 2.586 ns     0.149 ns    **miss**
camera_lane_skew        0.000 ns on both cameras          0.050 ns    pass
rgmii_rx_delay_taps     39 taps on all five pins          39 taps     pass
rgmii_rx_skew           0.000 ns                          0.100 ns    pass
rgmii_tx_skew           0.000 ns                          0.050 ns    pass
valve_skew              none                              0.100 ns    **cannot run**
======================  ================================  ==========  ================

The valve links leave on the core clock, which has no route in that image (see
the verification document, Hold check), so ``valve_skew`` fails with
``$glbnet$core_clock is not routed to board.valve0_clock.driver$IOL.CLK (the net
has no route at all)``. That image has ``REF60_PHASE_STEPS`` = 0 on both
cameras. The check advises 51 steps for camera A and 47 for camera B, and the
platform layer then gave both cameras one value, so no setting met the bound on
both. Each camera now has its own (``CAM_A_REF60_PHASE_STEPS`` and
``CAM_B_REF60_PHASE_STEPS`` of ``board_io``).

Open points
-----------

These budgets are not met or rest on figures that no run has checked:

* the eye at the gearbox (-0.189 ns) and the receiver's allowance for the cable
  (0.041 ns against 0.40 ns),
* the ref60 word boundary against the platform section's rule, which then calls
  for the board loop of ref60, and against the eye sweep for cameras that drive
  FVAL equal to LVAL,
* the ref60 offset of the full image, where the two cameras needed 51 and 47
  steps on the first route and both still have 0,
* the valve link skew of the full image, whose core clock has no route,
* every figure marked *(assumed)*, in particular the ECP5 data-sheet tables,
  which have not been read in the data sheet, the silicon insertion of the
  camera clocks and the skew of the clock networks, which nextpnr does not
  model.
