Interface
=========

Cyanite-ENC has two AXI4-Stream ports on ``core_clk``, a register ring on
``ring_clk``, and the scan ports. Every input is sampled and every output is
driven on the rising edge of its clock.

Ports
-----

=================== ===== ==== ========== =================================================
Port                Dir   Bits Clock      Use
=================== ===== ==== ========== =================================================
core_clk            in    1               core clock, 1.35 GHz
core_rst_n          in    1    async      core reset, active low
ring_clk            in    1               ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n          in    1    async      ring reset, active low
s_axis_tdata        in    256  core_clk   JSON bytes, byte 0 in bits 7:0
s_axis_tkeep        in    32   core_clk   byte enables
s_axis_tlast        in    1    core_clk   last beat of a document
s_axis_tvalid       in    1    core_clk   beat valid
s_axis_tready       out   1    core_clk   beat accepted when high with tvalid
m_axis_tdata        out   256  core_clk   BSON bytes, byte 0 in bits 7:0
m_axis_tkeep        out   32   core_clk   byte enables, all ones but on the last beat
m_axis_tlast        out   1    core_clk   last beat of a document
m_axis_tuser        out   1    core_clk   software flag, the same on every beat of a document
m_axis_tvalid       out   1    core_clk   beat valid
m_axis_tready       in    1    core_clk   beat taken when high with tvalid
ring_in_valid       in    1    ring_clk   ring word valid
ring_in_data        in    32   ring_clk   ring word
ring_out_valid      out   1    ring_clk   ring word valid
ring_out_data       out   32   ring_clk   ring word
scan_en             in    1               scan shift enable, also the clock gates' test enable
test_mode           in    1               test mode, bypasses the reset synchronizers
scan_in             in    16   core_clk   core scan chain inputs
scan_out            out   16   core_clk   core scan chain outputs
scan_ring_in        in    1    ring_clk   ring scan chain input
scan_ring_out       out   1    ring_clk   ring scan chain output
=================== ===== ==== ========== =================================================

``scan_en`` and ``test_mode`` are held low in functional operation.

JSON input
----------

Each packet on ``s_axis`` is one document. ``s_axis_tkeep`` must be all ones
on every beat but the last, and a run of ones from lane 0 on the last (it may
be all zeros there). A beat that breaks this rule makes its document invalid,
and the bytes of such a beat are read as if its keep were all ones. The engine
never stalls a packet part way for its own reasons beyond what the
backpressure of ``m_axis`` and its internal queues impose.

``s_axis_tready`` is low while the core is in reset, while the engine is
disabled between packets, and while the input overflow store drains. Clearing
the enable bit takes effect at the next packet boundary: a packet whose first
beat was accepted is taken up to its ``tlast``, and only then is
``s_axis_tready`` held low.

Binary output
-------------

Each released document leaves ``m_axis`` as a packet of whole 32-byte beats,
``m_axis_tkeep`` marking the used bytes of the last one. ``m_axis_tuser`` is
high on every beat of a document that holds a number taken as text. A
document is released only after its packet's ``tlast`` has been checked, so
a document that turns out invalid never leaves. Documents leave in the order
in which their packets arrived. ``m_axis_tvalid`` follows a core reset
inside the core domain (see *Resets*) and is low while it lasts.

Throughput
----------

The bound is taken over stretches of the document's JSON text: 64 bytes each,
counted from the packet's first byte, the last one possibly shorter. In steady
state, from the first beat of one document to the first beat of the next, with
``s_axis_tvalid`` and ``m_axis_tready`` held high, a document takes at most the
sum over its stretches of the largest of these counts within the stretch, plus
an overhead of 8 cycles:

* its bytes divided by 32,
* its tokens divided by ``WINDOW_BYTES/16``,
* its numbers with a fraction or exponent, and its integers of 19 or more
  significant digits,
* its escape sequences, plus one for each string or name that holds one,
  because the aligner decodes one escape a cycle,
* its BSON bytes divided by 32,
* two for each object or array other than the top-level one, for the size
  patches that may reach the patch engine.

A token counts in the stretch that holds its first byte, and so do its number
and its object or array. The escapes of a string or name, with the one more
for it, and the BSON bytes that a token adds are shared out evenly over the
text from the token's first byte up to the next token's first byte (up to the
end of the text for the last token). The BSON bytes of a token are these: a
name, its element's type byte, the name and its zero; a member of an array,
its type byte, its index in decimal and a zero, besides its own bytes; a
string, number or literal, its value; an opening brace or bracket, its four
size bytes; a closing one, its zero byte. The counts are not rounded, and the
sum is rounded up to whole cycles.

The sum is never below the largest of the same counts over the whole text.
It lets a stretch of small tokens and a stretch of long strings or escapes
each take their own cycles, as the engine's queues hold only a few tokens
between the scanner and the stages behind it.

The benchmark document (see the specification) must take at most 136 cycles.

Register ring
-------------

The ring carries 32-bit words between the chip's engines, each node passing
on what is not for it. A frame is two words: a header, then a data word. The
two words may be apart by idle cycles, and every valid word after a ring reset
starts with a header.

=========== ===========================================================
Header bits Field
=========== ===========================================================
31:30       type: 0 read, 1 write, 2 response, 3 error response
29:26       hop count
25:12       reserved, passed on unchanged
11:0        register byte address, bits 1:0 zero
=========== ===========================================================

A request with hop count zero is for this node. The node answers it in the
same frame slot: the header leaves with type 2 or 3, and the data word holds
the register's value for a read, the written value for a write, and zero for
an error. A request with a higher hop count leaves with the count less one.
Responses pass unchanged. Every word leaves ``ring_out`` two ``ring_clk``
cycles after it arrived, so the ring never stalls. While a ring reset acts
inside the ring domain (see *Resets*), ``ring_out_valid`` is low and
``ring_in`` is ignored.

An error response is given for an unknown address, a write to a read-only
register, a read of a copy that is not valid, any access to a core register
while the core is in reset, a write to CONTROL or TABLE_DATA0 to TABLE_DATA3
that finds the write queue full, and a table write that the rules below
refuse. A write that gets the error response changes nothing.

Registers
---------

=========== ============ ====== ===== ================================================
Address     Name         Access Reset Contents
=========== ============ ====== ===== ================================================
0x000       ID           R      fixed 0x4359454E
0x004       CONTROL      RW     0     bit 0 ENABLE
0x008       STATUS       R      copy  bit 0 IDLE, bit 1 ENABLED, bit 2 SOFT_INT64
0x00C       TABLE_INDEX  RW     0     bits 9:0 power-of-ten table entry
0x010       TABLE_DATA0  W      0     entry bits 31:0
0x014       TABLE_DATA1  W      0     entry bits 63:32
0x018       TABLE_DATA2  W      0     entry bits 95:64
0x01C       TABLE_DATA3  W      0     entry bits 127:96; writes the entry
0x020       DOCS_OUT     R      copy  documents sent on m_axis
0x024       DOCS_FLAGGED R      copy  of those, documents with the software flag
0x028       DROP_SYNTAX  R      copy  documents dropped as invalid JSON
0x02C       DROP_BSON    R      copy  documents dropped as not BSON
0x030       DROP_DEPTH   R      copy  documents dropped for depth
0x034       DROP_SIZE    R      copy  documents dropped for size
=========== ============ ====== ===== ================================================

Bits that the table does not name read as 0 and are ignored on a write.

ID and TABLE_INDEX are ring registers. The others are core registers. The
counters are 32 bits wide, wrap, and are cleared by a core reset. A document
is counted in DOCS_OUT when its last beat is taken on ``m_axis``. IDLE is 1
when no document is anywhere in the engine and no packet is in progress.
ENABLED is the enable bit as the core has applied it. SOFT_INT64 is 0 in the
base revision.

Reads of STATUS and the counters are served from copies in the ring domain,
so a read never waits on the core. The core sends a fresh snapshot of all of
them as soon as the last one was taken, which is at least once every 100 ns,
and that is the worst staleness of a copy. Each copy is invalid after either
reset until the first snapshot arrives, and a read of an invalid copy gets the
error response.

A write to CONTROL updates the ring's copy at once, so a read that follows it
returns the new value. Writes to CONTROL and to the table cross to the core
in a four-entry queue that the core empties within 10 ns, and the ring brings
at most one write every two ``ring_clk`` cycles, so writes may follow each
other back to back.

Loading the power-of-ten table
------------------------------

Software loads the table after every core reset and every scan test, while
the engine is disabled and idle, then sets ENABLE:

1. Write TABLE_INDEX with the first entry.
2. For each entry, write TABLE_DATA0 to TABLE_DATA3. The write of TABLE_DATA3
   writes the entry and steps TABLE_INDEX by one.

A table write is accepted only when CONTROL.ENABLE is 0 and the STATUS copy
is valid, shows IDLE and not ENABLED, and was sampled after the core applied
every earlier write. Any other table write gets the error response and
changes nothing. Clearing ENABLE therefore refuses table writes until the
core has finished its packet and a snapshot that shows it idle has arrived.
Traffic sent before ENABLE is set is not accepted.

Resets
------

Both resets are active low and asynchronous at the port, and each is
sampled into its own domain by a synchronizer of three flops with no
asynchronous clear, so a reset starts only while its clock runs. They clear
no memory.

* A core reset clears the core, its counters and CONTROL (in both domains),
  and invalidates the ring's copies. During it the ring node keeps passing
  words, and accesses to core registers get the error response. Software
  must load the table again. The response type is decided at the header and
  a write acts at its data word, so a write to a core register whose header
  was answered before the ring side saw the core reset, and whose data word
  arrives while the ring side sees the core in reset, is lost although its
  response was normal.
* A ring reset clears the ring node and CONTROL (in both domains) and
  invalidates the copies. A cleared ENABLE stops the input at the next packet
  boundary. Documents already accepted are finished and sent.

Each reset must be held low for at least 40 ns, which covers four
``ring_clk`` cycles and the synchronizers of both domains. Because of the
synchronizer, a reset acts inside its domain three cycles of that domain's
clock after its port falls, and ends there three cycles after its port
rises. The domain's outputs follow it at the next edge, so ``s_axis_tready``
and ``m_axis_tvalid`` can stay high until the fourth ``core_clk`` edge after
``core_rst_n`` falls, and the ring node answers and passes words until the
fourth ``ring_clk`` edge after ``ring_rst_n`` falls. The ports can still take
transfers at the first four edges after the fall (a word on ``ring_in`` at
the fourth edge is already ignored). After the release they take no transfer
until the reset has ended inside the domain, and the first ring word or
stream beat may come in the cycle after that. The ring side sees a core reset
at most four ``ring_clk`` cycles after ``core_rst_n`` falls, and core
registers answer normally until then. They give the error response until the
ring side has seen the core reset end, at most four ``ring_clk`` cycles after
``core_rst_n`` rises.

A write to CONTROL and a snapshot both cross between the domains, so the
table rule counts CONTROL writes only. Table writes need no snapshot of their
own and may follow each other back to back once the table is open.

Ordering where requests meet
----------------------------

* Table write against conversion: they can't meet, because a table write is
  accepted only while the engine is idle and disabled.
* Patch against packer write on one backfill word: the packer merges every
  patch byte whose word it still holds, and the patch engine writes only
  words that the packer has already written, so the outcome is the patched
  value whichever comes first.
* Egress read against packer write on one bank: the order is free. They never
  touch the same word, since egress reads only released documents.
* Ring write against a core update of the same copy: CONTROL is written only
  by the ring. Status copies are written only by snapshots, so a read returns
  either the snapshot before or the one after, each whole.

ECO 2
-----

In ECO 2 the engine encodes integers beyond int64 as binary64 (see the
encoding). Such a number does not set the software flag, so STATUS bit 2,
SOFT_INT64, records that a conversion of this kind took place. The bit is
held until software clears it. These registers change:

=========== ======== ====== ===== ===================================================
Address     Name     Access Reset Contents
=========== ======== ====== ===== ===================================================
0x004       CONTROL  RW     0     bit 0 ENABLE, bit 1 CLEAR_SOFT_INT64 (write 1 to clear, reads 0)
0x008       STATUS   R      copy  bit 0 IDLE, bit 1 ENABLED, bit 2 SOFT_INT64 (held, 0 after a core reset)
=========== ======== ====== ===== ===================================================

The bit is held in the core. It is set in the cycle after the converter
gives a binary64 value for an integer beyond int64, and reaches the STATUS
copy with the next snapshot. The converter sees every number of one piece in
every packet, so a document that is dropped later, and a number that follows
the fault in a dropped packet, can set the bit too. An integer that stays
text does not set it.

To clear the bit, you write CONTROL with bit 1 set and ENABLE at the value
that it must keep, because the same write sets ENABLE. The write crosses to
the core in the write queue like any CONTROL write, and the core clears the
bit as the write arrives. A conversion in that cycle sets the bit again, so
no conversion goes unrecorded. Reads come from the copy, so a read may still
show the bit up to 110 ns after the write (10 ns in the queue and the 100 ns
age of a copy). The write counts as a CONTROL write for the table rule.

The clear is a bit of CONTROL because CONTROL writes already cross to the
core in order, so the ring side, its error rules and the table rule are
unchanged, and STATUS stays read-only. A clear on read would not fit this
ring. Reads are served from the copies, so the clear would still have to
cross to the core, and it could erase a conversion that happened after the
copy was sampled, which the read never returned.

=============== ===========================================================
Reset           Effect on SOFT_INT64
=============== ===========================================================
core_rst_n      clears it, with the counters and CONTROL
ring_rst_n      leaves it set in the core. The copy is invalid until the next
                snapshot, which shows the bit again. A clear still in the
                write queue is lost, like any CONTROL write, and must be
                written again
=============== ===========================================================
