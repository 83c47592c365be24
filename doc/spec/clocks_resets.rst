Clocks, resets and crossings
============================

Clock domains
-------------

=============  =========  =====================================  ==========================================
Domain         Frequency  Source                                 Logic
=============  =========  =====================================  ==========================================
cam_a, cam_b   60 MHz     camera clock pin, camera PLL, CLKDIVF  receiver, flat field, labeler, line writer
sram           150 MHz    core PLL CLKOP                         SRAM controller and every SRAM I/O register
core           120 MHz    core PLL CLKOS2                        trigger, pairing, cutters, classifier,
                                                                 scheduler, valve links
host           125 MHz    host PLL CLKOP                         MAC transmit, UDP, register bus master
rx             125 MHz    PHY RXC pin                            MAC receive
=============  =========  =====================================  ==========================================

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
            A reset asserted in line ``a`` also cuts line ``a - 1``, which the
            receiver is still forwarding, so the view loses every line from
            ``a - 1`` to the last line before it relocks.
cam_b       As cam_a, for view B.
sram        Line words in flight are lost. The camera side drops whole lines
            while the line FIFO is not ready and counts them. Every read request
            in flight is answered with an abort, so the cutter drops its job with
            cause ABORTED and restores its credits. Both views' contiguous runs
            restart after release. A reset asserted in line ``a`` and released
            in line ``a + n`` cuts line ``a - 1`` and drops lines ``a`` to
            ``a + n - 1`` in both views, which the line writers count in ABORTED
            and DROPPED. A job whose cut starts after the release with a line
            before the restarted run ends LINE_STORE.
core        Pairing, jobs, cutters, classifier and valve link framers restart.
            Objects whose records had reached the core control and whose
            commands had not begun get no command. The core control counts
            them after release and hands the count through a held register to
            the host domain, which adds it to LOST_OBJECTS. Records still in
            the record FIFOs at the reset are not counted. The valve links send idle flags
            from the first cycle after release. Read returns in flight are
            discarded by the sram side's abort. For a reset asserted in line
            ``a``, the records of objects ending on line ``a - 4`` or earlier
            have reached the core control and those ending on ``a - 1`` or later
            have not. The reference model section gives the bounds for the lines
            between and for the jobs in flight.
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
core            cam_a, cam_b    line number and slot           toggle and value on the power-on
                                                               reset, the receiver's own chain
core            sram            patch read requests            async FIFO
sram            core            read data and aborts           async FIFO
sram            core            committed line, contiguous     held register, toggle
                                since, per view
any             neighbours      reset abort and idle           FIFO ``peer_reset``
core            host            result records and patches     async FIFO
rx              host            received frames                async FIFO
host            every domain    register access                request and acknowledge
host            core            patch export enable            two-register synchronizer
core            host            objects lost to a core reset   held register, toggle
ref60 (A, B)    cam_a, cam_b    lane and lock-loss resets      released while the edge
                                                               clock is stopped
ref60 (A, B)    core            camera PLL lock                two-register synchronizer
==============  ==============  =============================  ==========================

Crossing resets
---------------

A domain's reset asserts at any phase of its clock. Every logic unit of a
domain takes it through a register at its own clock (the core and sram units
through their reset copies, the camera units and the rx MAC through one
register each), so every register that a domain reset clears changes at a
clock edge, and the configuration registers, tables and counters that keep
their state across the reset never take a half-cleared input.

Every crossing primitive takes both resets that concern it, its own domain's
and the other side's, through two-register copies at its own clock, which
sample the reset and so assert and release two to three clocks of its own
domain after the reset does. A side is held in reset while either copy is set.
Every port of a primitive (ready, valid, update, value, pulse, ``peer_reset``,
and the read data while ``read_valid`` is high) and every pointer and storage
address therefore changes only at a rising edge of its own clock, whatever the
phase of either reset. A port stays live for two to three clocks after either
reset asserts. The logic behind it is then itself in reset, or is told of the
other side's reset by ``peer_reset``, which rises one edge before the ports
drop, and a transfer made in those clocks is discarded with the others. A write that
meets its own side's reset lands whole on the slot that its pointer addressed,
which the other side never reads, because it is held in reset before that
pointer reaches it.

Each side samples the other domain's reset itself, not the other side's copy.
Because the copies sample, a reset must last at least six clocks of the
slower of the two sides, so that the other side is still in reset when the
pointer cleared by this side's copy reaches it. Every domain reset of the image
lasts far longer (the shortest, a host request, lasts microseconds). The
power-on reset is exempt. Every copy starts set from the configuration, so both
sides are held until each has seen that reset released, however few clocks it
lasted at either side, and no pointer has moved yet.

The pointers and toggles cross through two registers more than the peer reset:
four registers for a FIFO pointer and five for a toggle, whose last two give the
update or pulse. A pointer or toggle that a reset clears jumps and can be
sampled in part. It is cleared no earlier than the side's own copy of the reset
asserts, which is no earlier than the reset itself, so it reaches the logic of
the other side no earlier than the edge at which that side's copy of the same
reset asserts, as long as the reset reaches the other side's copy no more than
one clock of that side after the cleared pointer or toggle reaches its
synchronizer, because each of the two can still be sampled an edge late. The
crossing check bounds the peer reset's routed path to one clock of the
receiving side, which keeps that order. A value that crosses with a toggle (the
held register's value and the register bridge's address, data and direction)
has no reset, so a reset in the middle of its sampling cannot mix its bits. The
held register's and the pulse crossing's toggles and chains have no reset at
all and start at 0 from the configuration, so a reset never flips them.

=================  =========================================================
Primitive          Behaviour around a reset of either side
=================  =========================================================
async FIFO         Both sides are held empty and not ready. Words written
                   before the reset are discarded on both sides together, and
                   each side's ``peer_reset`` output tells its logic that the
                   other side was reset. The first word written once
                   ``write_ready`` is high again is delivered.
held register      The source's ``source_ready`` is low while either side is
                   in reset, and a write is dropped while it is low. A write
                   taken with ``source_ready`` high is delivered, whatever the
                   source's reset does after it, unless the target's own reset
                   masks it. The target is cleared by its own reset only: it
                   gives no update while that reset is set, and its value
                   reads 0 until its next update. A reset never produces an
                   update that no write caused. The first write with
                   ``source_ready`` high after the reset is delivered.
pulse              The source's ``source_ready`` is low while either side is
                   in reset, and a pulse is dropped while it is low. The
                   target gives no pulse while its copy of its own reset is
                   set. A pulse
                   taken before a reset of either side is delivered once or
                   dropped, and a reset never produces a pulse that no source
                   pulse caused. Every pulse taken with ``source_ready`` high
                   after the reset is delivered. As with the held register,
                   its target is not held by the source's reset. Pulses must
                   be at least two target clocks apart, and each reaches
                   ``target_pulse`` at the fourth target edge after the first
                   register takes the toggle, which is the fourth or fifth
                   target edge after the source edge, plus one when the
                   route to the first register misses an edge.
register bridge    An access that the host side starts while it sees the
                   domain in reset waits up to four host clocks, counted from
                   the first host clock that sees the request. If the reset
                   ends within them, the access is executed. Otherwise it is
                   answered with an error and never executed. An access
                   already sent to the domain when the reset arrives is
                   answered with an error, and whether it took effect is
                   unknown, so the host reads the register back. The
                   domain side's strobes, address and data change only at a
                   domain clock edge, cleared by a copy of the domain's reset
                   taken at that clock, and no strobe starts once that copy
                   is set. An access detected just before a reset can still
                   issue its strobe at the first edge in it and reach its
                   register up to the second edge, so nothing but the addressed register can change,
                   whatever the phase of the reset.
=================  =========================================================

A held register is written at most once every seven destination clocks. Its value
then stays stable until the destination has sampled it, six destination clocks
after the write at the latest, and its bits are sampled once and never change in
the sampling window. Every multi-bit crossing is one of the three methods, and
each one's routed delay is read back from the routed design and checked against
its bound in the release run.

Camera start-up release
-----------------------

The camera PLL's start-up sequence runs on ref60 and releases the four lane
resets of its camera and the receiver's lock-loss flag, which sit on eclk and
sclk. The release is not synchronized. It is safe because it happens while
ECLKSYNCB holds the edge clock, and with it sclk, stopped. The sequence is two
shift registers on ref60, both cleared by the same asynchronous reset and fed
by a constant. ``locked`` is register 9 of the first and ``STOP`` register 25
of the second, which is set while the sequence is in reset. ``locked`` therefore
changes 9 ref60 edges after the reset ends and the edge clock starts 25 edges
after it. The first registers of the two chains can see the end of the reset
one edge apart, so the release leads the clock start by at least 15 ref60
cycles (250 ns), and that is the bound on its routed delay.

The crossing check proves this from the routed design for every reset pin that
takes a path from ref60, and otherwise lists the path as not synchronized. It
requires that:

* the only register behind the reset pin is a register of a chain,
* every clock pin of the receiving cell is driven through clock buffers and the
  divider from the ECLKSYNCB whose ``STOP`` comes straight from a register that
  is set in reset,
* both registers are the ends of chains in which every register takes the
  previous one's output with no logic between, has no clock enable, shares the
  clock and the asynchronous reset, and resets to the value that the chain's
  constant replaces, and
* the ``STOP`` register lies at least one edge deeper than the release
  register, after one edge is allowed for the two chains.

``make hold-check-test`` routes a test design with the ECP5 camera PLL and two
lanes (``tests/cases/hold/startup_case.sv``) and requires the three resets to be
proven with a lead of 15 edges and met against 250 ns. The same design with the
edge clock started 4 edges after the reset must be listed as not synchronized.
Both held on the working tree after bc81765. On the routes of f92692b (seed 2)
and bc81765 (seed 4), whose sequence decodes a counter, the check lists the
lane and lock-loss resets of both cameras as not synchronized (``make -f
mk/hold.mk crossing-check``), and no route has the chains yet.

ref60 phase
-----------

The ECP5 build delays ref60 by the sum of ``REF60_PHASE_STEPS`` and the flow's
nominal correction (``CAM_A_REF60_ROUTE_STEPS`` and ``CAM_B_REF60_ROUTE_STEPS``,
defined on the synthesis command of the flow), in steps of 298 ps. The
correction cancels the difference between the routed ref60 and sclk paths to
the sampling register, which the I/O budget check measures. That difference
moves by up to 2.5 steps between seeds, so the synthesized phase is only the
nominal. After each seed is routed, the flow replaces the CLKOS phase of both
camera PLLs with the one that centres that route, in the routed design and in
its configuration, and the bitstream and the I/O budget check use the phased
copies (the I/O budget, Word boundary from ref60). Only PLL configuration words
change, so placement, routing and hold are those of the route. The simulation
model has no route delay, so it takes no correction and places ref60 at
``REF60_PHASE_STEPS`` after the camera clock, which is 0 in ``board_io``. The
word boundary that the receiver finds is then the same in simulation and on the
routed design. Any other synthesis of the ECP5 set (the packing check, out of
context runs) has no correction.
