Host path
=========

The host path connects the board to the host over the RGMII port of the PHY,
which is strapped for 1000BASE-T full duplex with its internal receive and
transmit clock delays on. It answers ARP for the board's own IPv4 address,
executes the commands of the Host command protocol section, carries every
register access to the domain that owns the register, and streams result
records and patches to the address and port of the last command. It also bridges
the two camera serial ports and the PHY's management interface to registers.

The receive MAC runs in the rx domain on RXC. Everything else runs in the host
domain at 125 MHz, which also clocks the transmit pins. The top module is
``host_path`` in ``rtl/host/``.

Data flow
---------

=================  ============  ============================================================
Block              Domain        Function
=================  ============  ============================================================
mac_receive        rx            preamble and SFD, CRC-32, length and RX_ER checks
rx crossing        rx to host    cdc_async_fifo of 32 entries, one byte a clock with a last
                                 flag and, on the last byte, the frame's verdict
frame_receive      host          Ethernet, ARP, IPv4 and UDP checks, two command buffers
command_engine     host          session and sequence rules, stored response, execution
register_master    host          address decode, one cdc_register_bridge per domain
host_registers     host          the host region, the serial bridges and MDIO
stream_buffer (2)  core to host  cdc_async_fifo of 16 words, then a store of whole records
frame_transmit     host          frame choice, headers, checksums, padding, FCS, gap
=================  ============  ============================================================

A received frame crosses into the host domain byte by byte. The parser checks
it as it arrives and writes a command's UDP payload into a free command buffer.
When the frame's last byte carries a good verdict and every check has passed,
the buffer is handed to the command engine, together with the source MAC
address, IPv4 address and UDP port. The engine answers the command by the
protocol's rules, and the transmitter sends the response to that source.

Ethernet
--------

The platform's ``pf_rgmii_rx`` presents one byte per RXC cycle. Its
``data[3:0]`` and ``ctl[0]`` are the rising-edge half, which is the low nibble
and RX_DV, and ``ctl[1]`` carries RX_DV XOR RX_ER. The transmit side drives
``pf_rgmii_tx`` the same way, with TX_ER never set.

A received frame is accepted by the MAC when all of these hold:

- at least one preamble byte 0x55 is followed by the SFD 0xD5,
- RX_ER is never asserted while RX_DV is,
- the frame is 64 to 1,522 bytes long from the destination address through the
  FCS,
- the CRC-32 over the frame, FCS included, leaves the residue 0xDEBB20E3.

A frame that fails one of the last three rules is handed on with a bad verdict,
counted in FRAMES_BAD and otherwise ignored. A burst without a preamble byte
before the SFD is not a frame and is counted nowhere. If the crossing FIFO is ever full, the rest of the frame is
dropped and the frame ends with a bad verdict, so a partial frame is never
parsed. The host side reads the FIFO every cycle except for the five cycles in
which it judges a finished frame, and the interframe gap and preamble of the
next frame give it at least 20 RXC cycles, so the FIFO holds a few entries at
most.

A sent frame starts with seven preamble bytes and the SFD, is padded with zeros
to 60 bytes before its FCS, and is followed by at least 28 idle cycles. The
interframe gap of 12 bytes is thus always met.

A reset of the rx domain drops the frame being received. The parser sees the
reset through the crossing FIFO and discards the partial frame.

Receive clock monitor
~~~~~~~~~~~~~~~~~~~~~

RXC is counted in the host domain over windows of 4,096 host clocks. A count of
3,686 to 4,506 (125 MHz within 10%) is good, two good windows in a row declare
RXC present, and any other count declares it absent. The rx domain is held in
reset while RXC is absent, while the host's rx reset pulse runs (see
DOMAIN_RESET) and at power on. It is released through a reset synchronizer on
RXC.

ARP
---

The board answers an ARP request (hardware type 1, protocol 0x0800, lengths 6
and 4, operation 1) whose target protocol address is the board's IPv4 address,
whether it is broadcast or sent to the board's MAC address. The reply goes to
the requester's MAC address and carries the board's MAC and IPv4 addresses. One
request waits at a time, and a newer one replaces it. The board sends no ARP
request of its own, because it only ever answers a host.

IPv4 and UDP
------------

A command frame is accepted when it is addressed to the board's own MAC address
and carries an IPv4 datagram with all of these:

- version 4 and a header of 20 bytes,
- neither the more-fragments flag nor a fragment offset,
- protocol 17 (UDP) and the board's IPv4 address as its destination,
- a correct header checksum,
- a UDP length equal to the IPv4 total length less 20, and a frame long enough
  to hold both,
- destination port COMMAND_PORT (7000),
- a UDP checksum that is 0 or correct over the pseudo header.

Everything else is ignored without an answer. Sent datagrams have the
don't-fragment flag, a TTL of 64, an identification that counts every sent
IPv4 datagram, and a UDP checksum of 0. Responses leave from port 7000 and
stream datagrams from port 7001.

The parser holds two command buffers of 512 words, in one RAM of 1,024 x 32
bits. A command that arrives while both are full is dropped and counted in
COMMANDS_DROPPED, and the host's retransmission gets it through. Because a host
has one command outstanding, the second buffer only ever holds a copy of the
command being executed or of a retransmission.

Commands
--------

The command and response formats and the session, sequence and replay rules
are those of the Host command protocol section. The engine reads the four
header words of a command, judges them against its session state, and then
answers one of four ways:

=============  =====================================================================
Answer         When
=============  =====================================================================
FORMAT         the opcode is unknown or the length or count does not fit it
stored         the command repeats the last executed one of the current session
refusal        SEQUENCE or STALE by the protocol's table
execution      the next command of the current session, or a new session
=============  =====================================================================

An execution makes one bus access per register, in address order, and stops at
the first error. Its response is stored with the session state, and the
response's source address becomes the stream destination. A replay also sets the
stream destination. A FORMAT answer or a refusal changes no state. A datagram
shorter than 16 bytes is answered FORMAT, with its missing fields as 0.

The engine takes the next command only after the response has been sent.

Counters on a lossy network
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board cannot tell a copy made by the network from a retransmission by the
host, so its frame counters follow the frames that reach its pins:

- a datagram lost on the way to the board is counted nowhere,
- every copy that arrives with a good FCS is counted in FRAMES_GOOD, however
  often the network or the host repeats it, and every frame with a bad FCS in
  FRAMES_BAD,
- every command that passes the IPv4 and UDP checks gets exactly one response
  or, when both buffers are full, one count in COMMANDS_DROPPED, so over any
  stretch of time the commands received equal the responses sent plus the rise
  of COMMANDS_DROPPED,
- FRAMES_SENT counts every frame when its last byte has gone out, ARP replies,
  responses lost on the way to the host and stream datagrams among them, so a
  read of FRAMES_SENT returns the count without its own response.

A network that duplicates or holds back datagrams can deliver several copies of
commands close behind each other, and a copy that finds both buffers full is
then dropped and counted, although the host has one command outstanding.

Between two reads of a counter on a network that is quiet at both reads, the
rise of FRAMES_GOOD, FRAMES_BAD and FRAMES_SENT therefore equals the frames of
each kind that crossed the pins, and the rise of COMMANDS_DROPPED equals the
commands received less the responses sent.

Register bus
------------

A register address selects a domain in bits 19:16 and a register of that domain
in bits 15:0. Bits 31:20 must be 0, or the access gets BUS_ERROR.

======  =======  ======================================================
Region  Domain   Register port
======  =======  ======================================================
0       host     host_registers, without a crossing
1       cam_a    ``cfg_*[0]``, through cdc_register_bridge
2       cam_b    ``cfg_*[1]``, through cdc_register_bridge
3       sram     ``cfg_*[2]``, through cdc_register_bridge
4       core     ``cfg_*[3]``, through cdc_register_bridge
5-15    none     BUS_ERROR without an access
======  =======  ======================================================

Each domain divides its 16-bit space among its own units, as its section
states. The master holds a bridge's request until the bridge answers, because a
bridge takes a new request only after the previous acknowledge has returned to
zero. A bridge whose domain is in reset answers an error, and the command gets
BUS_ERROR. A request that arrives within four host clocks after the bridge
still saw the reset waits for its end, so an access in the first cycle after a
domain leaves reset is carried out. Every unit acknowledges every access, and a
domain whose clock stops is held in reset, so every access ends.

Host registers
--------------

The host region's registers sit on the power-on reset. An unknown address reads
0 and ignores writes.

=======  ===================  ======  ==================================================
Address  Name                 Access  Contents
=======  ===================  ======  ==================================================
0x0000   BOARD_ID             R       0x42535254
0x0001   VERSION              R       0x00010000
0x0002   DOMAIN_RESET         RW      bits 3:0 hold cam_a, cam_b, sram and core in
                                      reset while 1; writing 1 to bit 4 resets the rx
                                      domain for 64 host clocks, and bit 4 reads 1
                                      while that pulse runs
0x0003   STATUS               R       bits 4:0 cam_a, cam_b, sram, core and rx in
                                      reset, 5 RXC present, 6 stream destination
                                      known, 7 PHY in reset, 8 MDIO busy
0x0004   LOST_OBJECTS         R       objects lost to core resets, the sum of the
                                      counts reported on ``lost_objects``
0x0005   STREAM_CONTROL       RW      bit 0 results on (1 at power on), bit 1
                                      patches on (0 at power on)
0x0006   RESULT_DROPPED       R       result records dropped whole
0x0007   PATCH_DROPPED        R       patch records dropped whole
0x0008   FRAMES_GOOD          R       frames received with a good FCS and length
0x0009   FRAMES_BAD           R       frames received with a bad FCS, length or RX_ER
0x000A   COMMANDS_DROPPED     R       commands that found both buffers full
0x000B   FRAMES_SENT          R       frames sent
0x000C   RXC_COUNT            R       RXC cycles in the last window of 4,096 host clocks
0x000F   SCRATCH              RW      the last value written, 0 at power on, with no
                                      other function
0x0010   MAC_HIGH             RW      bits 15:0 are bits 47:32 of the MAC address,
                                      0x0200 at power on
0x0011   MAC_LOW              RW      bits 31:0 of the MAC address, 0x00000001 at
                                      power on
0x0012   IPV4_ADDRESS         RW      the board's IPv4 address, 192.168.10.2
                                      (0xC0A80A02) at power on
0x0013   COMMAND_PORT         R       7000
0x0018   PHY_CONTROL          RW      bit 0 holds the PHY in reset
0x0019   MDIO_COMMAND         W       starts a frame: bits 15:0 data, 20:16 register,
                                      25:21 PHY address, 26 read
0x001A   MDIO_STATUS          R       bits 15:0 data of the last read, 16 busy
0x0020   SERIAL_A_DATA        RW      write: bits 7:0 go to the SerTC FIFO of camera
                                      A; read: bit 8 a SerTFG byte was waiting, bits
                                      7:0 that byte, which leaves the FIFO
0x0021   SERIAL_A_STATUS      R       bits 31:24 SerTC FIFO level, 23:16 SerTFG FIFO
                                      level, 15:8 SerTFG overflows, 7:0 framing errors
0x0022   SERIAL_A_DIVISOR     RW      bits 15:0 bit time in host clocks, 13,021 at
                                      power on (9,600 baud)
0x0023   SERIAL_A_TX_DROPPED  R       bits 7:0 bytes written while the SerTC FIFO was full
0x0024   SERIAL_B_DATA        RW      as 0x0020, for camera B
0x0025   SERIAL_B_STATUS      R       as 0x0021, for camera B
0x0026   SERIAL_B_DIVISOR     RW      as 0x0022, for camera B
0x0027   SERIAL_B_TX_DROPPED  R       as 0x0023, for camera B
=======  ===================  ======  ==================================================

The counters wrap, and the serial error counts stop at 255. SCRATCH lets a host
tool test the link and the protocol without changing anything else on the
board. A read of a SERIAL_DATA register removes a byte, which is safe because
the protocol never executes a command twice. A write of the MAC or IPv4 address takes effect for
the next frame, so the response to that write already leaves from the new
address. The rx reset is a pulse and not a level, because a held rx reset would
stop the very commands that could release it.

Camera serial bridges
~~~~~~~~~~~~~~~~~~~~~

Each camera's SerTC and SerTFG lines carry 8N1 serial data, 9,600 baud by
default. A divisor of 13,021 host clocks gives 9,599.87 baud. SerTC idles high
and sends each byte from its FIFO as a start bit, bits 0 to 7 and a stop bit.
SerTFG passes two synchronizing flip-flops. A low level starts a byte, is
checked again at half a bit, and each bit is sampled at its middle. A byte whose
stop bit is low counts as a framing error, and the receiver waits for the line
to go high again. Each direction has a FIFO of 16 bytes. At 9,600 baud the
SerTFG FIFO fills in 16.7 ms, so you must read faster than that while a camera
answers.

PHY management
~~~~~~~~~~~~~~

MDC runs at 2.40 MHz (125 MHz / 52) only during a frame. The divisor is 52
rather than 50, because a 400 ns period from a host oscillator 50 ppm fast
would be 0.02 ns under the 400 ns minimum of IEEE 802.3, clause 22. A frame has
32 preamble ones, start 01, the opcode, the PHY and register addresses, the
turnaround and 16 data bits, driven on the falling edge of MDC. Read data is
taken 16 to 24 ns before each rising edge of MDC, so a PHY has 392 ns from the
previous rising edge to drive it, more than the 300 ns that the clause allows
it. MDIO_COMMAND is ignored while a frame runs. The PHY is held in reset for
2^21 host clocks (16.8 ms) after power on, against an assumed minimum reset
pulse of 10 ms. The count is the parameter ``PHY_RESET_CYCLES`` of ``host_path``,
which ``balasore_top`` and ``sorter_core`` pass down with the same default, so
that a testbench can shorten it.

Result and patch streams
------------------------

The core hands result records and patch records to the host path as two
streams of 32-bit words, each with ``valid``, ``ready`` and ``last`` in the core
domain. Their formats are those of the Result records section. Each stream
crosses in its own cdc_async_fifo of 16 words into a store in the host domain.
The store writes a record behind a reserved length word and commits the record
when its last word has arrived. The transmitter sends only committed records,
so a datagram never carries part of a record that was later dropped.

A record is dropped whole when the store cannot hold it. The first word that
finds the store full ends the record, its words are discarded up to its last
word, and the stream's drop count goes up by one. A record cut by a core reset
is discarded in the same way and counted. While a stream is off in
STREAM_CONTROL its records are discarded without a count. The store judges its
room from the previous cycle's pointers, two words short of its size, so a
store holds up to its size less two words.

``ready`` goes low for one core cycle after each record while its length word
is written, and while either domain is in reset. The core must hold its word
while ``ready`` is low.

Stream datagrams
~~~~~~~~~~~~~~~~

Stream datagrams go to the IPv4 address, MAC address and UDP port of the last
command that was executed or replayed, and nothing is sent before the first
one. Their words are sent least significant byte first, like the commands. A
record longer than 364 words is sent in fragments of 364 words, so a datagram
is at most 1,468 bytes and a frame at most 1,514 bytes.

======  =======  ===========================================================
Word    Bits     Contents
======  =======  ===========================================================
0       7:0      stream, 0x01 results, 0x02 patches
        15:8     fragment index, from 0
        31:16    record length in words
1       31:0     records of this stream sent before this one
2       31:0     records of this stream dropped so far
3 on             up to 364 words of the record, from word ``364 x`` fragment
======  =======  ===========================================================

A gap in word 1 is a datagram lost on the network, and a change in word 2 is a
record dropped on the board. The transmitter sends an ARP reply first, then a
command response, then a result fragment, then a patch fragment, and it sends
one fragment at a time, so a response waits at most for one datagram of 1,514
bytes.

Rates and store sizes
~~~~~~~~~~~~~~~~~~~~~

A datagram takes 94 byte times besides its record words: 8 for the preamble, 42
for the headers, 12 for the stream header, 4 for the FCS and 28 for the gap. A
result record of 52 words then takes 302 byte times (2.42 us), and a patch
record of 1,538 words, in five fragments, takes 6,622 (53.0 us).

===========================================  =========================  =============
Quantity                                     Derivation                 Figure
===========================================  =========================  =============
patch payload at 1.5 times the rated load    5,250/s x 6,152 bytes x 8  258 Mb/s
link time for patches at that load           5,250/s x 53.0 us          27.8%
link time for results at that load           5,250/s x 2.42 us          1.3%
result store                                 2,046 words / 53           38 records
patch store                                  2,046 words / 1,539        1 record
===========================================  =========================  =============

The link is therefore busy for 29% of the time at 1.5 times the rated load. A
patch record is made at most once per classifier job of 144.2 us, and leaves in
53.0 us, or in 145 us if 38 result records go ahead of it. A patch record is
therefore dropped only if a job ends while the previous record still waits
behind a full result store. Records are dropped only when a store fills. That
happens when the core makes records faster than the link carries them for long
enough to fill a store, or when no command has yet set a destination. The board
has no flow control and never learns whether the host keeps up.

Ports
-----

=======================================  ======  ===========================================
Port                                     Domain  Meaning
=======================================  ======  ===========================================
``host_clock``, ``host_reset``           host    125 MHz, power-on reset of the host domain
``rx_clock``, ``rx_data``, ``rx_ctl``    rx      from ``pf_rgmii_rx``
``tx_data``, ``tx_ctl``                  host    to ``pf_rgmii_tx``
``mdc``, ``mdio_out``, ``mdio_oe``,      host    to and from ``pf_mdio`` and the PHY reset
``mdio_in``, ``phy_reset``                       pin
``cam_a_sertc``, ``cam_b_sertc``         host    to the SerTC buffers
``cam_a_sertfg``, ``cam_b_sertfg``       none    from the SerTFG buffers, synchronized inside
``domain_reset_request[3:0]``            host    hold cam_a, cam_b, sram and core in reset
``domain_clock[3:0]``,                   each    the clock and reset of cam_a, cam_b, sram
``domain_reset[3:0]``                            and core
``cfg_*[3:0]``                           each    one register port per domain
``result_*``, ``patch_*``                core    the two streams, on ``domain_clock[3]``
``patch_enable``                         host    STREAM_CONTROL bit 1, for the core
``lost_update``, ``lost_objects[15:0]``  host    a pulse that adds ``lost_objects`` to
                                                 LOST_OBJECTS
=======================================  ======  ===========================================

The top level combines ``domain_reset_request`` with the other reset causes of
each domain. The rx domain's reset is made inside the host path.

Resources
---------

Synthesis of ``host_path`` alone with ``synth_ecp5 -nowidelut`` gives about
4,200 LUT4, 5,300 flip-flops, 790 carry cells, 32 distributed RAM cells and 10
EBR: 2 for the command buffers, 4 for the result store and 4 for the patch
store. The four register bridges take about 760 of the flip-flops. The run
record ``runs/host-ooc.md`` has the exact figures and the timing.

Verification
------------

``make -f mk/host.mk host-sim`` runs ``tb/units/host/host_path_tb.sv`` in
Verilator. The testbench drives the RGMII pins through the platform's
simulation models, with RXC 250 ppm faster than the host clock, builds every
frame itself (CRC-32, IPv4 and UDP checksums) and compares every frame the board
sends with its expected image byte by byte. Register stubs with latencies of 2 to
4 clocks stand for the four domains. The testbench covers:

- the ARP reply, and no reply for another address,
- register reads and writes in the host region and in each domain, and an
  unmapped region,
- SCRATCH written and read back, with both serial divisors and STREAM_CONTROL
  unchanged by it and SCRATCH unchanged by a divisor write,
- a repeated write and a repeated read answered from the store without a second
  access, a sequence gap, a block write, a new session from a restarted host
  and a stale late duplicate,
- frames with RX_ER, a bad FCS, a bad UDP checksum, another port and another
  MAC address, none answered, and a command without a UDP checksum,
- a domain held in reset by the host and by an outside cause, the stored
  error, and releases at 24 offsets around the bus request, among them requests
  in the first cycle after the reset ended,
- FORMAT for an unknown opcode, a count on REG_READ, a wrong length and an
  eight-byte datagram, with no change of state,
- the rx reset pulse, LOST_OBJECTS and the address registers,
- a result record, a patch record off and on (five fragments), a record longer
  than its store, and a burst of 40 records into a store that holds fewer,
  checked for whole records in order and for sent plus dropped records,
- both serial bridges in both directions, one at 9,600 baud,
- an MDIO read and write at the image's divisor against a PHY model that
  drives read data 300 ns after MDC rises, with the MDC period, high and low
  times and the setup and hold of the written MDIO measured at the pins and
  scaled to a host clock 50 ppm fast (415.98, 207.99 and 207.99 ns, 208 ns),
- RXC stopping and returning,
- the six host vectors of ``tests/cases/protocol/``, each from power on,
  with the response and the number of bus accesses of every command.

The make target then runs the testbench with one expected byte corrupted and
requires it to fail, and feeds a malformed vector line to the translator and
requires a refusal. The testbench does not cover ``ready`` low for longer than
the length word's cycle, a PHY that answers MDIO later than the clause allows,
or both command buffers full.
