Scope stack and packer
----------------------

``u_scope`` reads the held pieces against the grammar, keeps the open scopes
and decides what each piece writes. ``u_packer`` turns those writes into
32-byte words, patches and document ends for ``u_backfill``. The scope takes a
lane group of up to three held pieces a cycle, at most two of them first
pieces, and hands the packer up to three slots a cycle. The packer takes every
slot of an emit in one cycle, so both units keep the rate of the hold queue
and the packer is held only by the store's word rate and its queues.

Scope stages
~~~~~~~~~~~~

===== ================= ======= ==================================================
Stage Registers         Cycles  Work
===== ================= ======= ==================================================
S0    skid register     0 or 1  one lane group, bypassed while empty
S1    lane records      1       grammar of the group's first pieces, checks of
                                its later pieces, stack, element index, type
                                byte of each value
S2    ``out_emit``      1       running size, drop reason, patches, pairing of
                                names with values, slot fields
===== ================= ======= ==================================================

A group that finds the skid register empty reaches ``out_emit`` two cycles
after it is taken, so a number spends two cycles in the scope. ``in_ready``
is high while the skid register is empty. A group that S1 can't take at once
waits there, and the input pauses for one cycle. S1 stalls while its lane
records are still waiting for S2, or when a close piece of the group would
need a stack level that is not yet back from the macros. S2 stalls while
``out_emit`` waits for the packer.

The hold queue registers a decode of each group beside its pieces
(``held_group_t``, see "Held pieces"), so S1 starts from registered signals:
the lanes of the two first pieces, their kinds and separators one-hot, the
checks of the later pieces, and the counts of opens and closes. S1 never
compacts the lanes itself. The piece lengths of every role are found ahead
of the skid select. The skid register keeps the decode and the lengths under
plain enables on the ungated clock, and the pieces behind a clock gate.

Grammar
~~~~~~~

Every scope level holds one of three states. The top-level value counts as a
scope of its own (the root), which is not kept in the stack.

========= ===================== =================== =======================
State     Object                Array               Root
========= ===================== =================== =======================
OPEN      after ``{``           after ``[``         before the value
NAME      after a name          (unused)            (unused)
VALUE     after a value         after a value       after the value
========= ===================== =================== =======================

Each token carries the separator seen ahead of it, and the top level decides
what the token may be:

* In an object in OPEN, a string with no separator is a name, and ``}`` with
  none closes. In VALUE the same holds with a comma ahead of the name.
* In an object in NAME, any value with a colon is the member's value.
* In an array, a value takes no separator in OPEN and a comma in VALUE, and
  ``]`` with none closes.
* The root takes ``{`` or ``[`` with no separator in OPEN, and then only the
  packet end with no separator.

Anything else is a syntax fault. The close check is one function,
``close_allowed``. To accept a trailing comma, you add the term for a comma in
VALUE there and change nothing else.

A string is a name or a value by this table alone. S1 applies the table to the
group's first pieces in lane order, in two steps, the second against the state
that the first leaves. The second step is looked up for each state that the
first can leave (no change, a name, a value, an open, a close or a packet end)
beside the first step, and the first step's result picks one, so the two steps
are not in series. A later piece carries no grammar and takes its token's
role. Every piece is checked against the piece ahead of it in lane order, or
against the token state for lane 0: a first piece where the previous token has
not ended, or a later piece where none is open, is a syntax fault.

Stack
~~~~~

The stack holds up to 64 levels (the top-level value is level 1, and the
65th push is a depth fault). Each entry holds the following.

========== ==== ===================================================
Field      Bits Contents
========== ==== ===================================================
scope_type 2    root, object or array
state      2    grammar state
index      20   next element index in BCD, five digits
offset     17   header offset, the first byte of the int32 size
========== ==== ===================================================

Every level has a home in the macros: odd levels in ``u_stack_odd`` and
even ones in ``u_stack_even``, at address ``(level - 1) / 2``, with the
entry in bits 40 to 0. The levels near the top are also held in a window of
eight registers indexed by the level modulo 8, and the top two levels in
shadow registers that feed the loop. The loop therefore compares only
registered states, and two pushes, two pops, or a pop and a push complete in
one cycle.

The window takes the scope type, state and index of the top two levels from
the shadow registers one cycle after a fire, so the slot decode stays off the
loop. Two pushes in one cycle also change the level that becomes the third
from the top, and that write is delayed in the same way. In the cycle after
such a fire the loop can read that level as the one below the top two, so the
read takes its state and index from the register of the delayed write.

When pushes could grow the window past eight levels, its lowest one or two
levels are written to the macros in the next cycle. They are consecutive, so
each macro takes one write. The pushes and pops are counted from the kinds
of the group's open and close pieces, so that the eviction does not wait for
the grammar. The counts differ from the grammar's only in a group with a
fault, whose document is ignored from then on up to its packet end, which
resets the window. While the window and the pair in flight span seven
levels or fewer, the stack reads the two levels below the lowest one asked
for, one from each macro, unless a write is pending. The read data goes into
the window in the next cycle, straight from the macro pins, if the pair still
fits below the window after that cycle's open pieces, counted as pushes with
no pops, and is otherwise dropped and read again. The count comes from the
kinds, so the fit does not wait for the grammar, and it never lands a pair
that would not fit. A level that lands takes its slot ahead of a header write
and of a delayed write of a level popped in the same cycle.

A group fires only while the window holds the levels that its close pieces
would make the top two (or the whole stack is there), and waits a cycle
otherwise. The count of close pieces comes from their kinds, whether or not
the grammar accepts them, so that the fire does not wait for the grammar. A
write takes the macro ahead of a read. The window loads under plain enables
rather than clock gates, because the enables of landing levels and header
writes come late in the cycle.

A header offset is known only in S2, one cycle after its push, and S2 writes
it into the window then, also in a cycle in which it drops the document,
because no level of a dropped document is read again before its packet end
resets the stack. The write does not wait for ``out_ready``. While the emit
waits, S1 cannot fire and the offset does not change, so S2 writes the same
value again in each cycle until the record is taken. A close that S1 read before that write takes the
header from S2's record of the headers of its last two cycles instead, or
from the push in the same cycle.

Element types and names
~~~~~~~~~~~~~~~~~~~~~~~

S1 sets each value's type byte from its kind: 0x03 for ``{``, 0x04 for
``[``, 0x02 for a string, 0x10, 0x12 or 0x01 for a number by ``num_enc``,
0x02 for a number taken as text, 0x08 for ``true`` and ``false`` and 0x0A for
``null``. A number taken as text sets the document's software flag. An array
element takes its name from the array level's index, which S1 increments in
BCD, so S2 only counts its digits.

Slots
~~~~~

S2 hands the packer up to three slots a cycle in ``out_emit``, valid from
slot 0 upward, and up to three patches, one for each lane. A slot is the bytes
of one piece and is written in this order:

============ ==================================================================
Field        Bytes
============ ==================================================================
elem         none, the type byte (name), or type byte, index digits and 0x00
int32        the string length with its 0x00, or 0 where it is patched later
payload      piece bytes, number value (4 or 8 bytes) or the boolean byte
closing 0x00 after a name's or string's last piece, and for ``}`` and ``]``
============ ==================================================================

A slot holds at most 44 bytes: an element prefix of up to 7, the int32, 32
payload bytes and the closing 0x00. A name that fits one piece is held in S2
until its value arrives, so it is written with its real type byte. S2 takes
every lane of the group in each cycle in which ``out_emit`` can load, and
sends the held piece first and the lanes behind it, three slots at most.
When a piece is held and three lanes bring one, the third lane's piece is
held in its place, and a lone name that comes last is held whatever its
lane. Every piece has a slot of its own, because three slots match three
lanes. A converted number therefore spends two cycles in the scope, or three
when it is held in S2. A slot never spans two documents. S2 takes the lanes
up to a packet end, and the lanes behind it move down in S1's registers and
are taken in the next cycle.

Size and drop reasons
~~~~~~~~~~~~~~~~~~~~~

S2 adds each piece's bytes to the running size of the document and keeps
the room left below 65,536 bytes. A token is over size when its last piece
ends past the limit. Faults of a token are gathered over its pieces and
judged at its last piece, in the order syntax, bson, depth, size, and a
syntax fault is judged at once. The first faulty token ends the document: S2
sends a document end with the drop and its reason, and ignores the rest of
the packet up to its end piece. Faults of the packet itself (the end piece's
``err_syntax``, a separator after the value, a packet that ends inside a
scope or a token) count at the end piece. Bytes that would pass the limit are
never sent.

Patches
~~~~~~~

Three fields are written before their value is known and patched later.
Offsets count from the document's first byte.

================= ====================== =================================
Field             Written as             Patched with
================= ====================== =================================
scope size        0 at ``{`` or ``[``    offset after the closing 0x00
                                         minus the header offset
string length     0 at the first piece   bytes of all pieces plus one
type byte         0x00 at a name's first the value's type byte (a one-byte
                  piece                  patch)
================= ====================== =================================

A string is patched only when it has more than one piece, and not when all
its pieces come in one cycle. A type byte is patched only for a name of more
than one piece. Every scope gets a size patch, the root one included.

Packer stages
~~~~~~~~~~~~~

===== ================= ==================================================
Stage Registers         Work
===== ================= ==================================================
P0    skid register     one emit, bypassed while empty, so that ``in_ready``
                        is a register
P1    slot bytes        prefix, int32 and payload of each slot, and each
                        slot's offset in the chunk
P2    chunk             all slots placed at the byte where the store will
                        write them, up to 169 bytes in six words
P3    staging words     chunk words into a ring of eight words, words out
                        through ``wr_data``, patches queued
P4    late patches      patches of the chunk before, merged into the ring
                        and ``wr_data``
===== ================= ==================================================

P2 keeps the byte at which the next chunk starts, the end of the chunk
before or 0 after a document end, and shifts each slot straight to its
place, so the store holds no shifter. Three slots of up to 46 bytes after a
partial word of 31 bytes reach 169 bytes, and the chunk is sized for that.
P2 also turns the end offsets of size and length patches into their values.

A word leaves when a byte after it has been written or it is the document's
last word, so ``wr_last`` is always known in time. ``wr_count`` is 32 on
every word but the last. Word ``w`` is staged in ring slot ``w mod 8``. The
packer takes a chunk while the ring has room for every word that the chunk
touches, the partial word included, while at most five patches wait and
while at most two document ends wait, and it stalls P2 otherwise. A chunk
never waits for the way its slots fall across words. The ring position of
each slot and the bytes of the partial word to keep are registered decodes
of the write pointer.

Patches arrive with the chunk of the piece that completes them and go to
the patch queue (eight entries) for ``u_backfill`` at once. They are merged
one cycle later, so a patch always finds its field already staged. When the
chunk is taken, the packer finds the ring slot of each part whose word has
not left, and whether the part's word will be in ``wr_data``. A part whose
word has already been taken is applied by the patch engine, and a part
applied in both places does no harm. A word is never loaded from the chunk
into a slot that a patch hits in the same cycle, except the partial word,
whose patched bytes lie below the write pointer.

Document ends
~~~~~~~~~~~~~

A document end waits in a four-entry queue until every word of its document
has been sent and every patch before it has been taken. Words and patches of
the next document wait until the end itself has been taken. A drop discards
the staged words of the document that have not left, so a dropped document
may end before its last word, and ``drop_valid`` with ``drop_reason`` pulses
once when its end is taken.

Unit tests
~~~~~~~~~~

Run ``tests/unit/back/run.sh`` to lint both units, build the testbench
``tb_back`` with both units in series and play sets of packets from
``back_cases.py``: hand-written documents, faults, random documents, random
documents broken in one place, deep nesting, documents at the size limit and
benchmark documents. The pieces follow the aligner's rule of 32 raw bytes,
and the expected BSON or drop reason comes from the reference model.
``back_check.py`` rebuilds each document from the words and applies each
patch only to the words received before it, as the patch engine does.

The testbench offers the pieces in lane groups as the hold queue does: up to
three lanes, valid from lane 0, with at most two first pieces, so a later
piece of a long string, name or number can come in any lane. It drives each
group's ``held_group_t`` from ``group_decode``, as the hold queue's output
register does. Every set runs
once with full groups and no stalls, and once with groups cut at a random
lane count, random gaps at the input and random stalls on ``wr_ready``,
``patch_ready`` and ``doc_ready``. Each run reports how many groups held
three lanes and how many later pieces came in each lane.

Three runs check rates. The benchmark run reports the cycles a document in
steady state and fails above 136. The pair run holds the scope alone to one
cycle for each two first pieces at every depth. The rates run plays the
documents below, six of each, with full groups and the store always ready,
and ``lane_rate.py`` fails a row that takes more cycles a document than the
largest of its first pieces divided by 2, its pieces divided by 3, its BSON
bytes divided by 32 and two for each object or array inside it, plus 4.

=========== ===========================================================
Row         Document
=========== ===========================================================
strings40   ``["<40 a>",1,1,1,1,1,1,1,1, ...]``, 60 groups
strings60   ``["<60 a>",1,1,1,1,1,1,1,1, ...]``, 60 groups
objects60   ``[{"name":"<60 n>","a":1,"b":2,"c":3}, ...]``, 60 objects
escapes     ``["\n\t\n\t",1,1,1,1,1,1,1,1, ...]``, 60 groups
unicode     ``["\u00e9\n\t",1,2,3,4,5,6, ...]``, 80 groups
names33     ``[{"name":"<33 n>"}, ...]``, 100 objects
records     ``[{"id":"<UUID>","n":1,"ok":true}, ...]``, 80 objects
=========== ===========================================================

You can set ``SEED`` to draw other random sets, and ``back_cases.py --eco1``
writes the expected results for a trailing comma accepted.
