Backfill buffer and egress
--------------------------

``u_backfill`` holds every document in a 64 KB circular store until its
patches are written, and ``u_egress`` sends the released documents onto
``m_axis``. The packer writes one word a cycle at the write pointer, the
patch engine writes the fields that the packer could not fill in time, and
egress reads the released documents in order, one word a cycle. All three
share eight single-port banks, and each can use a different bank in the
same cycle.

Store organization
~~~~~~~~~~~~~~~~~~

The store has 2,048 words of 32 bytes. Word ``w`` lies in bank ``w mod 8``
at row ``w div 8``, so the words of a document rotate over all banks. Each
bank is two ``sram_256x128`` macros side by side (``gen_bank[b].u_sram_lo``
holds bytes 0 to 15, ``gen_bank[b].u_sram_hi`` bytes 16 to 31), with one set
of address and control pins driven from registers in ``gen_bank[b].u_port``.
The write data pins of every bank take one of two shared registers,
``write_data`` (the packer's word) or ``merged_data`` (a patched word), as
chosen by a register of the bank. The read data pins of every bank feed two
8-to-1 selects, one for egress and one for the patch engine.

Word pointers count words with one wrap bit (12 bits).

================ ============================================================
Register         Meaning
================ ============================================================
``write_ptr``    next word to take from the packer
``doc_start``    first word of the open document, the one whose end has not
                 been taken
``open_words``   words taken for the open document
``free_ptr``     next word for egress to read; every word from here up to
                 ``write_ptr`` is in use
================ ============================================================

``wr_ready`` is a register that is low when the next word would find all
2,048 words in use. A word is freed in the cycle that its egress read is
granted, so only released and sent documents free space. ``wr_ready`` is
low for one cycle after reset.

The store relies on this order of the three input streams, which the packer
keeps:

* A document's end is taken after its last word and patch, or in the same
  cycle. A word taken in the cycle of an end belongs to the next document
  when it has ``wr_first``, else to the document that ends.
* The next document's words and patches are taken after that end.
* A word that is taken in a later cycle than a patch already carries that
  patch's bytes. This holds when the packer merges a patch into every word
  that it still holds, including the word waiting on ``wr_data``.

Every input is registered before use. A patch's offset is turned into a
16-bit byte address at the handshake, from ``doc_start``.

Patch queue
~~~~~~~~~~~

Patches wait in one queue in arrival order, as 34-bit entries.

===== ======= ============================================================
Bits  Field   Meaning
===== ======= ============================================================
15:0  address byte address in the store, ``32 doc_start + offset`` mod 65,536
32:16 value   the 17-bit value
33    kind    1 for a type byte (value bits 7:0), 0 for a little-endian int32
===== ======= ============================================================

Each patch has a sequence number (10 bits), and the queue keeps three
pointers: the write pointer (next number to give), the fetch pointer (first
entry not yet in registers) and the read pointer (next entry to dispatch).
At most 256 entries are queued, and ``patch_ready`` is a register that drops
before that. The oldest four entries wait in a register queue in front of
the dispatcher, with the head in a register of its own. Entries behind them
wait in the patch table (``u_patch_table``, one ``sram_256x34``) at the
address given by the low eight bits of their sequence number.

A patch goes straight to the register queue when the table holds none and
no table read is in flight. Otherwise it is written to the table, and the
table is read in order as room in the register queue allows, counting the
reads in flight. A write to the table wins its port over a read. A table read
reaches the register queue three cycles after it is issued, so while the
table is in use the queue delivers four entries every five cycles. While the
table holds entries or reads are in flight, and the register queue has room,
``patch_ready`` is held low, so the table drains ahead of new patches and the
next patch goes straight to the register queue. The table fills only while
the dispatcher waits on its slots.

Patch engine
~~~~~~~~~~~~

The dispatcher takes the head entry and splits the field at the word
boundary into at most two parts, one for word ``address div 32`` and one for
the word after it. A part is a 32-bit lane mask and the field's four bytes
rotated so that lane ``i`` takes byte ``i mod 4``. An int32 is written as
bytes ``value[7:0]``, ``value[15:8]``, ``value[16]`` and 0x00.

A part is written only to a word that the packer has already handed over.
For a patch of a document that has ended, every word has been handed over.
For the open document, a part is needed when the word's offset in the
document is below ``open_words``. A part in a later word is skipped, because
the packer merged it before sending that word.

Each bank has one patch slot, which holds the part's word and its fields
(24 bits each) but no data. The needed parts of the head entry go to the
slots of their banks in one cycle, and the entry waits while a slot can't
take its part. A slot takes a part when it is idle, when its write is
granted in that cycle, or when it holds fewer than three parts for the same
row in READ or PINS. The parts are merged into one write, so up to three
fields in one word cost one read-modify-write. A later part overrides an
earlier one where both cover a byte. A slot that takes a new word in the
cycle of its write reads it in the next cycle, after that write has reached
the pins. The engine therefore takes a stream of size patches at one a
cycle, however closely their headers lie.

A slot reads its word, merges its parts into the read data on the way into
``merged_data`` and writes that register back. The slots share this path, so
one read is granted in a cycle, to the first slot in READ from a turn
pointer. The pointer moves past a slot when its read is granted, and a slot
whose bank the packer writes keeps the turn.

====== =============================================================
State  Work
====== =============================================================
READ   request a read, stays while the packer writes the bank or
       another slot wins the shared path
PINS   read on the macro pins
MACRO  macro read, merged data into ``merged_data`` and the write
       granted unless the packer writes the bank, or back to READ
       while another slot's write waits, or on to READ for a new part
       taken in that cycle
WRITE  request the bank for the write of ``merged_data``, stays while
       the packer writes the bank
====== =============================================================

``merged_data`` is loaded only while no slot is in WRITE, because the
write of a slot uses it in the cycle after the grant. A read that finds it
taken is repeated, since the macro's data is gone after that cycle. This
happens only when the packer delays a write. A part therefore takes three
cycles when nothing waits, and the engine can finish one word a cycle over
all banks. A word in the packer's input register is written in the
cycle after its handshake, before any slot can read it.

Release
~~~~~~~

At a release end the document joins the document list (eight entries) with
its end word, its last word's byte count, its flag and the queue's write
pointer after its last patch. The oldest entry that is not yet released is
released when the read pointer has passed that write pointer and no busy slot
holds a part with an earlier sequence number, so every patch of the document
has had its write granted. Releases are checked from registers, and one takes
three cycles. ``doc_ready`` is a register that drops while the list can't
take two more ends.

Drop rewind
~~~~~~~~~~~

A drop sets the write pointer back to ``doc_start``, and a word with
``wr_first`` taken in the same cycle is written there. In the cycle after the
handshake, the patch queue's write pointer is set back to the later of the
read pointer and the sequence number at the document's start. The queue keeps
that start no earlier than its read pointer, so the rewind needs no compare.
In that cycle the register queue drops its entries past the rewind point,
table reads in flight are discarded and issued again, a patch taken in the
same cycle as the drop is dropped with it, and the dispatcher takes nothing.

Slots that hold a part of the open document are cancelled in that cycle. A
part whose write was granted before the drop reaches the macro before any
word of the next document, because the next document's words are written
in order behind it, and a word of the next document that meets the slot's
write on the bank wins it, so the cancelled write never lands. Patches of
documents that ended before the dropped one are not touched.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank serves one request a cycle, chosen at the bank's pin registers.

========= ================================= =================================
Priority  Request                           Waits while
========= ================================= =================================
1         packer write                      never
2         slot write (MACRO, WRITE)         the packer writes the bank
3         slot read (READ)                  the packer writes the bank
4         egress read                       the packer writes the bank, or
                                            the bank's slot is in READ,
                                            MACRO or WRITE
========= ================================= =================================

The packer never waits, so its input register drains every cycle, and it
moves to the next bank every cycle, so a slot waits at most one cycle for
it. Egress waits while the slot asks for the bank, even when its read loses
the shared path, which keeps the egress grant off that arbitration. Where
the order matters it is set as
follows:

* Slot read against packer write of the same word: the slot reads only words
  whose handshake is done, and the word's write reaches the macro first.
* Slot write against packer write of the same word: the packer writes each
  word once while its document is stored, and the slot writes only words
  already written, except after a drop, where the cancel above applies.
* Egress read against slot write: egress reads only released documents,
  whose slot writes have all been granted.

Elsewhere the order is free: egress and the packer never touch the same word,
since egress reads only released documents and the packer writes only free
space, and slots of different banks don't interact.

Egress reads and the output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Egress reads start at ``free_ptr`` and go through the released documents in
order, tagging the last word of each with its byte count and flag (every
other word carries a count of 32). The read data is selected from the pins
of its bank straight into a four-entry queue, whose head drives ``out_*``
and whose ``out_valid`` is a register. A read is issued only when its word
has a place in the queue, counting the two reads in flight but not the word
leaving in that cycle, which keeps one word a cycle while ``u_egress`` takes
them.

Egress
~~~~~~

``u_egress`` takes words through a skid buffer of two registers, the output
register that drives ``m_axis`` and a spare. ``in_ready`` is a register that
is low while the spare is full. ``m_axis_tready`` reaches only the load
enables of the two registers and their valid flags. ``m_axis_tkeep`` is all
ones on every beat but the last, where it is a run of ``in_count`` ones from
lane 0. ``m_axis_tuser`` is the flag of the document's first word, held for
all its beats. ``doc_out`` pulses in the cycle after a last beat is taken,
and ``doc_flagged`` with it for a flagged document. ``m_axis_tvalid`` is
cleared at the first clock edge at which the synchronized core reset is
asserted, the fourth edge after ``core_rst_n`` falls.

Stage tables
~~~~~~~~~~~~

Word path, from the packer to the macro:

===== ========================= ===============================================
Stage Registers                 Work
===== ========================= ===============================================
W0    packer's output           handshake, word address, pointers
W1    word register             bank select, bank's pin registers and
                                ``write_data``
W2    bank pins                 macro write
===== ========================= ===============================================

Patch path, with an empty table and an idle slot:

===== ========================= ===============================================
Stage Registers                 Work
===== ========================= ===============================================
P0    packer's output           handshake, byte address
P1    patch register            into the register queue
P2    queue head                split, written-word check, slot load
P3    slot                      bank read request
P4    bank pins                 macro read
P5    macro output              bank select and merge into ``merged_data``,
                                write grant
P6    bank pins                 macro write
===== ========================= ===============================================

A patch written to the table adds three cycles for its read and waits its
turn in the register queue.

Egress path, from the read grant to ``m_axis``:

===== ========================= ===============================================
Stage Registers                 Work
===== ========================= ===============================================
E0    document list, pointers   read request and grant
E1    bank pins                 macro read
E2    macro output              bank select into the output queue
E3    output queue              into the skid buffer of ``u_egress``
E4    ``m_axis_*``              beat on ``m_axis``
===== ========================= ===============================================

A word leaves on ``m_axis`` four cycles after its read grant when nothing
waits. ``busy`` of ``u_backfill`` is high while any word is in use, any
input register, queue, slot or the output queue holds part of a document, or
a document waits in the list, and ``busy`` of ``u_egress`` while either of its
registers holds a beat.

Unit tests
~~~~~~~~~~

``tests/unit/store/run.sh`` lints both units, builds the testbench
``tb_store`` with ``u_backfill`` and ``u_egress`` in series, and runs it for a
few seeds (``SEEDS`` and ``DOCS`` set the run). The testbench plays a packer
that sends random documents of 5 bytes to 64 KB as words, patches and ends,
with random gaps. Patches include type bytes and int32 fields across word
boundaries, clusters of fields in one word, patches sent before their word
(which the packer model merges) and documents with up to 500 patches. Since
the table drains ahead of new patches, these fill it to 8 to 12 entries at
most, so the guard on a full table is no longer reached by any test. Drops come mid-document, at the end, right after a
document whose patches are still queued, and right after their own patches,
so that slots are cancelled. Ends are also taken in the same cycle as a word
or a patch. ``m_axis_tready`` stalls at random and for long stretches that
fill the store. Each beat is checked against the document with all patches
applied, with its ``tkeep``, ``tlast`` and ``tuser``, a waiting beat must
hold, and ``doc_out`` and ``doc_flagged`` are counted. Each seed prints its
progress, the cases it reached, a line ``N passed, N failed`` over the
released documents and ``PASS`` or ``FAIL``.
