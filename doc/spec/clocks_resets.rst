Clocks, resets and crossings
============================

Clock domains
-------------

=============  =========  ====================================  ==========================================
Domain         Frequency  Source                                Logic
=============  =========  ====================================  ==========================================
cam_a, cam_b   60 MHz     camera clock pin, camera PLL, CLKDIVF receiver, flat field, labeler, line writer
sram           150 MHz    core PLL CLKOP                        SRAM controller and every SRAM I/O register
core           120 MHz    core PLL CLKOS2                       trigger, pairing, cutters, classifier,
                                                                scheduler, valve links
host           125 MHz    host PLL CLKOP                        MAC transmit, UDP, register bus master
rx             125 MHz    PHY RXC pin                           MAC receive
=============  =========  ====================================  ==========================================

The camera PLL also drives the 210 MHz edge clock of its bank and a fixed-phase
60 MHz reference for the word boundary. The core PLL's CLKOS drives only the
output register of the SRAM CLK pin. The PLL settings are in the platform section.

Resets
------

Power-on reset is released when the core and host PLLs have locked. Each domain
has its own reset synchronizer with asynchronous assertion and synchronous
release. Configuration registers (bank selects, thresholds, tables, the valve
table and the default action), the line trigger generator, the line counter and
the time base sit on the power-on reset only. A domain reset therefore never
loses the host's settings, never renumbers lines and never stops the cameras.

Both camera domains start in the clock-lost state. A camera domain is held in
reset while its clock is lost and released once the clock is back and its PLL
has locked. Clock loss is detected in the core domain by counting each camera
clock in a window of 4,096 core cycles (34 us). A count outside 1,843 to 2,253
(60 MHz within 10%) or a dropped PLL lock declares the clock lost. Two
consecutive good windows with the PLL locked declare it back. PLL lock alone is
not enough, because an ECP5 PLL without input can keep toggling. The rx domain is
held in reset in the same way while RXC is absent, counted in the host domain.

The host can reset cam_a, cam_b, sram, core and rx through the domain reset
register. The host domain is reset only at power on.

While a domain is in reset, every port into it deasserts ready, and the register
bus answers an error for its registers. A reset never silently discards an
accepted transfer. The boundary FIFO sends an abort to the other side,
requesters drop their in-flight work with a counted default and restore their
credits, and both sides are idle before either accepts a transfer again.

==========  ==================================================================
Reset of    Outcome
==========  ==================================================================
cam_a       Receiver, flat field datapath and labeler restart. Open objects of
            view A are lost and their remains are discarded. At release, every
            object with a run on the first line is TRUNCATED. The record FIFO
            carries an abort to the core, and pairing treats view A as lost
            until its first LINE_DONE marker after release, so view B's records
            get VIEW_LOST. The line FIFO carries an abort to the sram domain,
            which drops the partial line and restarts view A's contiguous run.
cam_b       As cam_a, for view B.
sram        Line words in flight are lost. The camera side drops whole lines
            while the line FIFO is not ready and counts them. Every read request
            in flight is answered with an abort, so the cutter drops its job with
            cause ABORTED and restores its credits. Both views' contiguous runs
            restart after release.
core        Pairing, jobs, cutters, classifier and valve link framers restart.
            Objects whose records had reached the core control and whose
            commands had not begun get no command. The core control counts
            them after release and hands the count through a held register to
            the host domain, which adds it to LOST_OBJECTS. Records still in
            the record FIFOs at the reset are not counted. The valve links send idle flags
            from the first cycle after release. Read returns in flight are
            discarded by the sram side's abort.
rx          Frames being received are dropped. The host retransmits by the
            protocol's rules.
==========  ==================================================================

Clock domain crossings
----------------------

==============  ==============  =============================  ==========================
From            To              What                           Method
==============  ==============  =============================  ==========================
cam_a, cam_b    sram            line words with headers        async FIFO, Gray pointers
cam_a, cam_b    core            object records, LINE_DONE      async FIFO, Gray pointers
cam_a, cam_b    core            line start, lock, bad lines    toggle synchronizer
core            cam_a, cam_b    line number and slot           held register, toggle
core            sram            patch read requests            async FIFO
sram            core            read data and aborts           async FIFO
sram            core            committed line, contiguous     held register, toggle
                                since, per view
any             neighbours      reset abort and idle           toggle handshake
core            host            result records and patches     async FIFO
rx              host            received frames                async FIFO
host            every domain    register access                request and acknowledge
host            core            patch export enable            two-register synchronizer
core            host            objects lost to a core reset   held register, toggle
==============  ==============  =============================  ==========================

Crossing resets
---------------

Every crossing primitive sees the reset of the domain on its other side through
a two-stage reset synchronizer, which asserts at once and releases after two
clocks of its own domain. A side is held in reset while its own domain or the
other side's domain is in reset, as it sees them.

=================  =========================================================
Primitive          Behaviour around a reset of either side
=================  =========================================================
async FIFO         Both sides are held empty and not ready. Words written
                   before the reset are discarded on both sides together, and
                   each side's ``peer_reset`` output tells its logic that the
                   other side was reset. The first word written once
                   ``write_ready`` is high again is delivered.
pulse, held        The source's ``source_ready`` is low and a pulse or write is
register           dropped while it is low. The target gives no pulse or
                   update, and a held register's value reads 0 until its next
                   update. A reset never produces a pulse or update that no
                   write caused. The first pulse or write with ``source_ready``
                   high after the reset is delivered.
register bridge    An access that the host side starts while it sees the
                   domain in reset waits up to four host clocks, counted from
                   the first host clock that sees the request. If the reset
                   ends within them, the access is executed. Otherwise it is
                   answered with an error and never executed. An access
                   already sent to the domain when the reset arrives is
                   answered with an error, and whether it took effect is
                   unknown, so the host reads the register back.
=================  =========================================================

A held register is written at most once every five destination clocks. Its value
then stays stable for at least four destination clocks after the toggle is seen,
and its bits are sampled once and never change in the sampling window. Every multi-bit crossing
is one of the three methods, and each one's routed delay is read back from the
routed design and checked against its bound in the release run.
