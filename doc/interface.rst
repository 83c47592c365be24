=======================================
Vision board image: ports and registers
=======================================

This document gives what is seen at the image's ports and registers: the
top-level ports, the host's address map, the streams that the board sends, and
the outcome wherever two requests can meet on one address or resource. The pins
of every port are in the pinout document, the formats behind each port in the
specification.

Top-level ports
---------------

Every port of ``balasore_top`` is listed below by interface. The LVDS pairs have a
``_p`` and an ``_n`` port each. Widths count pairs or pins.

=================  ===  =====  ========  ========  ===================================================
Port               Dir  Width  Standard  Clock     Function
=================  ===  =====  ========  ========  ===================================================
cam_a_clk          in   1      LVDS      own       camera A pixel clock, 60 MHz, feeds only its PLL
cam_a_x            in   4      LVDS      cam_a     Camera Link lanes X0 to X3, 7 bits a clock
cam_a_sertfg       in   1      LVDS      none      camera A serial to the frame grabber, 9,600 baud
cam_a_cc           out  4      LVDS      core      CC1 (ExSync) to CC4, CC2 to CC4 held low
cam_a_sertc        out  1      LVDS      host      serial to camera A, 9,600 baud
cam_b_*            .    .      .         .         the same set for camera B
valve0_clk         out  1      LVDS      core      valve link 0 bit clock, core clock divided by 4
valve0_data        out  1      LVDS      core      valve link 0 data, changes on the falling clock edge
valve1_clk         out  1      LVDS      core      valve link 1 bit clock
valve1_data        out  1      LVDS      core      valve link 1 data
clk_core_osc       in   1      LVCMOS25  own       25 MHz oscillator of the core PLL
clk_host_osc       in   1      LVCMOS25  own       25 MHz oscillator of the host PLL
rgmii_rxc          in   1      LVCMOS25  own       PHY receive clock, 125 MHz
rgmii_rxd          in   4      LVCMOS25  rx        receive data, both edges, centred by the PHY
rgmii_rx_ctl       in   1      LVCMOS25  rx        receive control, both edges
rgmii_txc          out  1      LVCMOS25  host      transmit clock, edge-aligned, delayed by the PHY
rgmii_txd          out  4      LVCMOS25  host      transmit data, both edges
rgmii_tx_ctl       out  1      LVCMOS25  host      transmit control, both edges
phy_mdc            out  1      LVCMOS25  host      management clock
phy_mdio           io   1      LVCMOS25  host      management data
phy_reset_n        out  1      LVCMOS25  host      PHY reset, active low
sram_a             out  21     LVCMOS25  sram      SRAM address, registered in the I/O cell
sram_dq            io   36     LVCMOS25  sram      SRAM data, registered both ways in the I/O cell
sram_clk           out  1      LVCMOS25  sram_clk  SRAM clock, 150 MHz, forwarded at the budget's phase
sram_we_n          out  1      LVCMOS25  sram      write enable, active low
sram_ce_n          out  1      LVCMOS25  sram      chip enable, active low
led_n              out  4      LVCMOS25  core      status lights, active low
=================  ===  =====  ========  ========  ===================================================

The status lights show, from bit 0: the core running after power-on reset,
camera A clock good, camera B clock good, and bit 12 of the line number, which
blinks at about 3 Hz while the trigger runs.

Top-level parameters
--------------------

The image is built with the defaults. Testbenches shorten both times.

====================  ==========  ==========================================================
Parameter             Default     Meaning
====================  ==========  ==========================================================
PLL_LOCK_TIME_NS      2,000       lock time of the platform's PLL simulation model
PHY_RESET_CYCLES      2,097,152   host clocks that ``phy_reset_n`` stays low after the
                                  power-on reset (16.8 ms)
====================  ==========  ==========================================================

Address map
-----------

The host reaches every register with the commands of the host protocol. A
register address has the domain in bits 19:16 and the domain's register in bits
15:0. Inside a camera domain bits 15:14 select the unit and inside the core
domain bits 15:13. The rest is the unit's own register address, listed in the
unit's section of the specification.

======  ======  ====================  ==========  ==========================
Domain  Bits    Unit                  Unit bits   Registers in
                                      and value
======  ======  ====================  ==========  ==========================
host    0       host registers        none        Host path
cam_a   1       receiver              15:14 = 0   Camera Link receiver
cam_a   1       flat field            15:14 = 1   Flat-field correction
cam_a   1       labeler               15:14 = 2   Run labeler
cam_a   1       line writer           15:14 = 3   Flat-field correction
cam_b   2       as cam_a              as cam_a    as cam_a
sram    3       SRAM controller       none        SRAM controller
core    4       core control          15:13 = 0   Core control
core    4       classifier            15:13 = 1   Classifier
core    4       cutter A              15:13 = 2   Cutter
core    4       cutter B              15:13 = 3   Cutter
core    4       core timing           15:13 = 4   Core timing, below
core    4       patch export          15:13 = 5   Patch export
======  ======  ====================  ==========  ==========================

An address of a unit that does not exist inside a domain reads 0 and ignores a
write. An address of a domain that does not exist is answered with BUS_ERROR.
The host register SCRATCH (0x0000000F) holds the last value written and has no
other function, so a host tool can test the link and the protocol with it.

Core timing registers
~~~~~~~~~~~~~~~~~~~~~

These registers sit on the power-on reset only.

=======  ==============  ======  ======  ===========================================
Address  Name            Access  Reset   Meaning
=======  ==============  ======  ======  ===========================================
0x0000   TRIGGER_PERIOD  RW      4,800   line trigger period in core cycles, at
                                         least 4,608 (38.4 us)
0x0001   EXSYNC_WIDTH    RW      120     ExSync high time in core cycles
0x0002   TRIGGER_ENABLE  RW      1       bit 0 runs the line trigger;
                                         clearing it ends an ExSync pulse
                                         at once
0x0003   LINE            R               line number of the last trigger
0x0004   TIME            R               core time in cycles
0x0005   CAMERAS         R               bits 1:0 camera clocks good, bits 3:2
                                         camera domains in reset
0x0006   CAMERA_COUNTS   R               camera clock counts of the last window,
                                         camera A in bits 15:0, B in 31:16
0x0007   SLOT            R               ring slot of the last trigger
=======  ==============  ======  ======  ===========================================

Streams to the host
-------------------

The board sends one result record per object, and the patches of every
classified object when patch export is enabled, to the address and port of the
last command. The formats are in the specification's Results section. A patch
record follows its object's result record and carries its job number. A job
that finds the export store still taken is skipped and counted in the export
unit's SKIPPED register, and the host path counts records it drops whole in
PATCH_DROPPED.

Requests that meet
------------------

=========================================  =========================================================
Case                                       Outcome
=========================================  =========================================================
Host write to the flat-field bank in use   Takes effect at once and can change the line in progress.
                                           The host writes the other bank and switches at a line
                                           start to avoid it.
Flat-field bank switch in mid-line         The new bank applies from the next line's first pixel.
Network table write while a switch is      Lands in the bank that the next job uses. The host waits
pending                                    until STATUS bit 1 clears before writing again.
Valve table or default action write        The decision of any object that is decided in a later
                                           cycle uses the new value. The order with a decision in
                                           the same cycle is free.
Register access to a domain in reset       Answered with BUS_ERROR and never executed, unless the
                                           reset ends within four host clocks of the request.
Register access caught in flight by a      Answered with BUS_ERROR. Whether it took effect is
domain reset                               unknown, and the host reads the register back.
Cut of a ring slot being rewritten         A job is cut only while its first line is less than 752
                                           lines behind the last committed line, and every word read
                                           is checked against its slot's line tag. A job that fails
                                           either ends with cause LINE_STORE.
Two records of one view for one object     Each record is an object of its own. Pairing uses each
                                           record once, so the second gets its own default command
                                           with cause UNPAIRED.
Two host commands in flight                The board executes them in the order received. A command
                                           whose sequence number is neither the last nor the next
                                           is answered with SEQUENCE and not executed.
A repeated command                         Answered with the stored response and not executed again.
A command that finds both command          Dropped without an answer and counted in COMMANDS_DROPPED.
buffers full                               The host's retransmission gets it through.
Line write and patch read in one SRAM      Writes go first while a write queue is above its
cycle                                      watermark, otherwise the read. A read never targets a line
                                           that is not yet committed.
Classified and default commands due on     The LINE frame goes first, then classified commands, then
one valve link                             defaults. A frame that has started is finished.
=========================================  =========================================================
