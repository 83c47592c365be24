Valve links
===========

Each valve board is driven by one link of two LVDS pairs, a forwarded clock and
a data line. Link 0 covers bar columns 0 to 1,023 and link 1 columns 1,024 to
2,047. The bit clock is the core clock divided by four (30 MHz). Both pairs leave
the chip from ODDRX1F output registers on the core clock, so the valve board sees
the clock and its phase at the port. The data line changes on the falling edge
of the forwarded clock, and the valve board samples it on the rising edge.

Framing
-------

The link uses HDLC framing. Between frames the data line carries continuous flag
bytes (``0x7E``). Inside a frame a 0 is inserted after every five consecutive 1
bits, and the receiver removes it. Bytes are sent least significant bit first,
and multi-byte fields are little-endian. Each frame is a type byte, its payload
and a CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection, no final XOR) over the type and payload bytes, sent high byte first.
A frame is closed by a flag.

=========  ====  ==================================================  =======
Frame      Type  Payload                                             Bytes
=========  ====  ==================================================  =======
LINE       0x01  line number (3)                                     3
COMMAND    0x02  object id (2), action (1), half mask (1), xmin (2), 14
                 xmax (2), first line (3), last line (3)
=========  ====  ==================================================  =======

A LINE frame is sent on both links once per line trigger with the trigger's line
number, so the valve board keeps the line time and fires its jets when the
object's lines reach the bar. A COMMAND frame carries the object's bar columns
and lines. The half mask is the same on both links, and a board acts only on
the jets of its own half.

Order
-----

Each link has three sources, served in this order: a LINE frame that is due,
then commands of classified jobs, then default commands. A frame that has
started is always finished. Classified commands are sent in the order the
classifier finishes, and default commands in the order they were decided. A
COMMAND frame with stuffing is at most 171 bit times (684 core cycles) and a LINE
frame at most 66 (264 core cycles). The framer judges each bit step a cycle
ahead from fill levels registered once more, so a command whose last word is
written in the two cycles before a flag ends waits one flag more (32 cycles). A
classified command therefore reaches the pin at most 981 core cycles after it is
queued, within the command margin of 1,200 cycles.

After a core reset the links send flags from the first cycle after release.
