Units and pipeline
==================

Data flows from west to east through the units below. The instance names are
fixed, because the floorplan, the scan plan and the sign-off configuration
find cells by them.

=========== ============ ========================================================
Instance    Module       Work
=========== ============ ========================================================
u_ingress   ingress      s_axis skid buffer, input overflow store, packet boundaries
u_classify  classify     byte classes of each word, string and escape state, UTF-8 check
u_scan      scan         piece boundaries, three a cycle, and the separators between them
u_align     align        token bytes to lane 0 across two words, escape decoding
u_number    number       digits to int32, int64 or binary64, and the hold queue
u_hold      hold         token order while numbers convert, element type bytes
u_scope     scope        grammar, depth, header offsets and element indexes
u_packer    packer       element bytes into 32-byte words, size patches
u_backfill  backfill     64 KB document store, patch queue, patch table, patch engine
u_egress    egress       released documents onto m_axis
u_ring      ring         ring protocol, register copies, crossings and counters
=========== ============ ========================================================

Conventions
-----------

Every unit runs on ``core_clk`` with a synchronous, active-high reset
``rst`` from the core reset synchronizer, except ``u_ring``, which has a
part in each domain. Units pass data by valid and ready: a transfer happens
in a cycle where both are high, valid never waits for ready, and data holds
while valid waits. Every unit registers its outputs, and every ready that
leaves a unit comes from a register of that unit, so no combinational path
crosses a unit boundary. Clock gates (``clock_gate``) and synchronizers
(``sync_bit``, ``reset_sync``) are wrapper modules, and each clock gate's test
enable is ``scan_en``. Each unit drives ``busy`` while it holds any part of
a document, and the engine is idle when none is busy.

The shared types stand in the package ``cyanite_pkg``.

Word stream
-----------

``u_ingress`` gives ``u_classify`` one ``word_t`` a cycle: 32 bytes, the count
of bytes used (32 but on a packet's last word, where it may be 0 to 32),
``last`` on a packet's last word, and ``bad`` on the last word of a packet
that had a tkeep fault on any beat.

Pieces
------

``u_align`` gives ``u_hold`` up to three ``piece_t`` a cycle, lane 0 first.
Valid lanes run from lane 0 without a gap, and at most two of them carry a
first piece (a token's first piece, an open or close, or ``PK_END``), so the
lanes carry ``WINDOW_BYTES/16`` tokens a cycle and, beside them, a later piece
of a long token. A piece holds at most 32 bytes of one token, already decoded,
in lanes 0 upward. A token of up to 32 raw bytes is one piece, wherever it
lies across two input words; a longer one is split into pieces of 32 raw
bytes, the last one shorter. ``first`` and ``last`` mark the token's first and
last pieces. ``sep`` is the separator seen between the previous token and this
one (none, one comma, one colon, or more than one), and is valid on the first
piece. ``err_syntax`` marks a lexical fault found in the piece's bytes (an
invalid escape, bad UTF-8, a control byte in a string, a literal that is not
``true``, ``false`` or ``null``), ``err_bson`` an unpaired surrogate, and
``has_nul`` a decoded 0x00 byte. A packet's end is one piece of kind
``PK_END`` after its last token, with the separators after that token in
``sep`` and the packet's own faults (tkeep, text after the value, a packet
that ends inside a string or a number) in ``err_syntax``. A transfer takes
every valid lane.

Numbers are passed as their text, and literals as theirs. Open and close
pieces carry no bytes.

Held pieces
-----------

``u_hold`` gives ``u_scope`` the pieces in the same order, up to three a
cycle under the same rules, as ``held_t``. A number's pieces carry its encoding in ``num_enc`` and, for
int32, int64 and binary64, the value in ``num_value``; a number taken as text
keeps its text in the piece. ``num_beyond_int64`` marks an integer beyond
int64. A number whose text is invalid has ``err_syntax`` set. No number leaves
before its conversion, and the other pieces wait behind it.

Beside the pieces, ``u_hold`` registers ``held_group_t``, a decode of the lane
group that the scope stack's grammar reads in place of the lanes. It is the
function ``group_decode`` of ``back_pkg`` applied to the released pieces and
their valid lanes, and it loads with them.

=============== ==============================================================
Field           Contents
=============== ==============================================================
step_a, step_b  the group's first and second first pieces (``lead_t``): valid,
                lane one-hot, kind one-hot by ``PK_*`` value, separator
                one-hot by ``SEP_*`` value, ``err_syntax``, and
                ``open_before``, set when the piece in the lane ahead has not
                ended
first, later    valid lanes that hold a first piece or a later piece
later_fault     a later piece whose lane ahead holds an ended token, or with
                ``err_syntax`` (lane 0 carries only its own fault)
pre_fault       a later-piece fault ahead of step a
mid_fault       a later-piece fault between step a and step b
cont_after      the group's last valid piece leaves its token open
opens, closes   open and close pieces among the two steps, counted by kind
=============== ==============================================================

Store interface
---------------

``u_packer`` gives ``u_backfill`` three streams, each in document order:

* words: ``wr_data`` with ``wr_first`` on a document's first word, ``wr_last``
  on its last one and ``wr_count`` the bytes used there;
* patches: ``patch_t``, a field's offset from the document's first byte, its
  value, and whether it is a type byte (else an int32 of up to 17 bits);
* document ends: ``doc_drop`` (with the reason for the counters) or a
  release, with ``doc_flag`` for ``m_axis_tuser``.

A document's words and patches all come before its end. A drop may come
before its last word, and rewinds the store to the document's first word.
The packer merges every patch byte whose word it still holds, and the patch
engine writes only the bytes of words that it has already received, so
applying a patch twice to a word is harmless. ``u_backfill`` gives
``u_egress`` the words of released documents, in order, with the last word's
count and the document's flag.

Register interface
------------------

``u_ring`` gives the core ``enable`` (applied at packet boundaries by
``u_ingress``) and table writes (``table_we``, ``table_index[9:0]``,
``table_data[127:0]``, only while the engine is idle and disabled), and takes
the events that it counts: ``doc_out`` and ``doc_flagged`` from
``u_egress``, ``drop_valid`` with ``drop_reason`` from ``u_packer``, and
``idle``.

Number stage table
------------------

A number's conversion, from its last digit into the packer, takes at most 16
cycles: at most 14 to the hold queue's head and one through the scope stack.
The per-stage tables of each unit follow.

.. include:: units/front.rst
.. include:: units/number.rst
.. include:: units/back.rst
.. include:: units/store.rst
.. include:: units/ring.rst
