Front end
---------

The front end turns the s_axis beats into pieces. ``u_ingress`` registers
the beats and checks ``s_axis_tkeep``, ``u_classify`` marks the class of
every byte of a word, ``u_scan`` finds where pieces end, and ``u_align``
moves each piece's bytes to lane 0 and decodes escapes. Every unit takes its
input through a two-entry skid buffer, so its ready comes from a register,
and every stage stalls only when the stage after it is full.

Ingress
~~~~~~~

Beats are taken into a main and a spare register at the pins.
``s_axis_tready`` is a register. It is low during reset, while the spare is
full, while the overflow store drains, and between packets while ENABLE is
clear. A packet whose first beat was taken is taken up to its ``tlast``
whatever ENABLE does.

A beat whose ``tkeep`` is not all ones, or on the last beat not a run of ones
from lane 0, sets ``bad`` on the packet's last word. Its bytes are used as if
``tkeep`` were all ones, so a faulted last beat has a count of 32.

Words go to a three-entry output queue, whose first entry drives the
classifier. When the queue is full, words go into the overflow store instead
(``u_store_0`` and ``u_store_1``, 256 words, one port between them) and
``s_axis_tready`` stays high while the store has room. As soon as the queue
has room again, ``s_axis_tready`` drops and the store is read in order, one
word a cycle, until it is empty. The stream then bypasses it again. Count and
``bad`` of a stored last word are kept in a four-entry record queue beside
the store, and a last word waits at the pins while that queue is full.

Classifier
~~~~~~~~~~

The classifier works on whole 32-byte words at fixed alignment. It carries
three kinds of state from word to word of a packet: inside a string, an
escape pending, and the UTF-8 lead bytes of the last three lanes. All three
are cleared after a packet's last word, and bytes past the count are ignored.

===== ====================================================================
Stage Work
===== ====================================================================
C1    decode each byte (quote, backslash, structure, space, control,
      UTF-8 lead and continuation ranges), UTF-8 check of each byte
C2    escaped bytes by a prefix over the backslashes, for both values of
      the incoming escape state
C3    prefix parity of the unescaped quotes for both values, then the
      carried string and escape state, masks out
===== ====================================================================

A fault is marked on a byte inside a string that is below 0x20 or breaks
RFC 3629 (a stray continuation, a missing one, C0, C1, F5 to FF, an overlong
or surrogate form, or a value above U+10FFFF). A sequence left open at a
closing quote marks the quote. Bytes outside strings are left to the scanner
and the number converter.

Token scanner
~~~~~~~~~~~~~

Each word gets an event mask with one bit at the end of every piece. Strings
end at their closing quote, numbers and literals at the first byte after
their run, and braces and brackets after their byte. A token longer than 32
raw bytes also gets an event every 32 bytes from its first byte, at the same
lane of each later word. A string's raw bytes are those between its quotes,
and the quotes are not part of the piece. A string that is still open at the
end of its packet ends after the packet's last byte, or at lane 0 of the end
word when the last word is full, and its last piece gets ``err``. An end
word is added after each packet's last word, with one event for ``PK_END``.

The loop keeps the event masks of a window of three consecutive words and
takes up to three events by priority each cycle, of which at most
``WINDOW_BYTES/16`` (two) end a first piece. An event ends a later piece when
the event before it is a cut. Only the token that is open from the word
before can have such events, and they are the first one or two events of a
word, so stage B gives each word two later marks, and the loop finds its
limit from event counts and these marks alone. A new word goes to the first
free slot of the window. The window moves down one word when the current
word has no events left, so a word with up to three events, at most two of
them first pieces, takes one cycle, and events from three words can leave
together. A word inside a long string holds one
event or none, and the third word keeps the lanes busy past it.

===== ====================================================================
Stage Work
===== ====================================================================
A     event, token start and separator masks of the word, end word insert
B     cuts of long tokens, separators and faults since the last event,
      later marks of the word's first two events
L     the loop, three events a cycle, at most two of them first pieces
G     kind, separators and faults of each event, from a copy of the last
      four words
P     the piece's first byte, the last start below its event
O     length, kind and first and last marks, token out
===== ====================================================================

Each step gives ``token_t`` with three bounds, lane 0 first, valid from lane 0
without a gap. ``shift`` and ``fill`` tell the aligner when the window moves
and when a word enters it, and ``fill_third`` says that the new word goes to
the third slot rather than the second.

``sep`` is none, comma, colon or more than one, counted between the end of
the previous token and the start of this one. ``err`` is set on a string
piece whose bytes hold a classifier fault, and on ``PK_END`` for a tkeep
fault or a packet that ends inside a string. Text after the top-level value
is left to the scope stack. A piece's position is given in a frame of four
words, the word before the window and its three words, and the aligner keeps
the same four words.

Aligner
~~~~~~~

The aligner moves the bytes of up to three pieces a cycle to lane 0, in three
lanes that follow the scanner's bounds.

===== ====================================================================
Stage Work
===== ====================================================================
W     pick the two words that hold each piece, shift by 16 and 8 bytes
X     shift by 4, 2 and 1 bytes, clear bytes past the length, check
      literals, find backslashes and mark strings for the decoder
R     pieces out, three a cycle, lane 0 first, or into the queues
===== ====================================================================

A piece of kind number whose first byte is not ``-`` or a digit becomes a
literal, and gets ``err_syntax`` unless it is exactly ``true``, ``false`` or
``null``. A run that can never start a token (``+1``, ``x``) is such a literal.

While nothing waits in stage R and no lane of stage X goes to the decoder,
stage X's pieces leave at once. Otherwise stage X is queued whole, and it
waits only while a queue lacks room for its lanes, which is read from
registers. Every queued piece gets a mark in the order queue, in stream
order, that says whether it waits in the plain queue or goes through the
escape decoder. The output follows the marks: each cycle it takes the pieces
of the first three marks that are ready, stops at a piece that the decoder
has not finished, and leaves out a third first piece. Plain pieces behind a
string with escapes therefore keep flowing into the plain queue while the
decoder works, and the decoder is the only limit on escape-heavy text.

============= ======= ====================================================
Queue         Entries Holds
============= ======= ====================================================
order         16      one mark for each queued piece: decoded or plain,
                      and whether it is a first piece
plain         12      pieces that need no decoding
slow          3       strings for the decoder, with their backslash masks,
                      moved toward entry 0, which the decoder reads
decoded       2       pieces that the decoder has finished
============= ======= ====================================================

The plain queue holds the pieces that arrive while a string is decoded.
``["\n\t\n\t",1,1,1,1,1,1,1,1, ...]`` needs all 12 entries to keep the
decoder busy, with eight integers queued behind each string while the next
string waits in the slow queue.

A string piece that holds a backslash, and every later piece of that string,
goes through the escape decoder. Stage X marks the piece's backslashes and
its first one. The decoder takes the piece from entry 0 of the slow queue
into a 40-byte work buffer and works on it in two stages, which overlap on
successive escapes:

===== ====================================================================
Stage Work
===== ====================================================================
E1    read the escape at the next backslash, decode its bytes, flags and
      the bytes it saves, find the next backslash above it
E2    write the decoded bytes in place and move the bytes above the
      escape down by the bytes saved (one to six)
===== ====================================================================

E1 reads the registered buffer, or the new piece in the cycle it is taken.
It reads the escape before E2 has written the one below it, and moves the
positions it keeps down by that escape's saving, so that they hold for the
buffer as E2 leaves it. A piece with k escapes therefore takes k cycles, and
at least one. The finished piece goes to the decoded queue in the cycle the
next piece is taken, with the last write of E2 done on its way in. The
decoder waits only while the decoded queue is full, which is read from a
register. Bytes of a decoded piece past its length are left as they are.

A piece that is not the last of its string holds back any escape that starts
in its last five bytes, and the escape's raw bytes are put in front of the
next piece of the string, where they are decoded in the cycle that piece is
taken, so a split escape costs no cycle of its own. Decoded text past 32
bytes is carried the same way, so a piece that holds a carry can decode to
more than 32 bytes. A piece with such a carry takes one or two more cycles,
because its backslashes are found again after the join. A piece that would take a carry of decoded
text while E2 still writes waits one cycle, to keep E2 off the join. A last
piece of more than 32 decoded bytes leaves the decoder as two pieces under
one mark. The output sends the first of them alone in its step, and the mark
leaves with the second. A surrogate pair
is decoded as two escapes: the high half is kept and writes nothing, and the
low half that follows it at once writes all four UTF-8 bytes.

The decoder flags ``err_syntax`` for an unknown escape, bad hex digits or an
escape cut by the closing quote, ``err_bson`` for an unpaired surrogate, and
``has_nul`` for a decoded 0x00. The bytes of a faulty escape are dropped.

Latency
~~~~~~~

======================== ======
Path                     Cycles
======================== ======
beat to classifier input 2
classifier               4
token scanner            8
aligner                  4
======================== ======

The table gives the latency of a piece that leaves the aligner at once. A
queued piece takes a cycle more, and a string through the decoder also
spends a cycle in the slow queue, a cycle for each escape and a cycle in the
decoded queue. The scanner holds a word in its window until the words before
it are done, so its latency grows by a cycle for each earlier step that
stays in one word.

The unit testbench (``tests/unit/front/run.sh``) plays hand-written and
random packets, packets that end inside a string, a stream of benchmark
documents and a stream of escape-heavy documents through all four units and
compares the pieces with a reference model. It fails a scanner step or an
output step whose valid lanes have a gap or that carries more than two first
pieces. The rate rows play four documents of each kind below at one word a
cycle with the output always ready, and report pieces a cycle and cycles a
group. A row fails when it takes more cycles than the larger of its first
pieces over two, its pieces over three, its escapes plus its strings with
escapes, and its words with the end word, plus 8 cycles a document.

================================================ ======
Row, one document                                Groups
================================================ ======
``["<40 a>",1,1,1,1,1,1,1,1, ...]``              60
``["<60 a>",1,1,1,1,1,1,1,1, ...]``              60
``["\n\t\n\t",1,1,1,1,1,1,1,1, ...]``        60
``["\u00e9\n\t",1,2,3,4,5,6, ...]``           80
``[{"name":"<60 n>","a":1,"b":2,"c":3}, ...]``   60
``[{"name":"<33 n>"}, ...]``                     100
``[{"id":"<UUID>","n":1,"ok":true}, ...]``       80
================================================ ======
