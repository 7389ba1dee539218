Hold queue and number converter
-------------------------------

``u_hold`` keeps the aligner's pieces in order while numbers convert, and
``u_number`` turns each number's text into its encoding. Every single-piece
number goes to the converter as text the cycle it enters the queue, and its
queue entry waits until the result comes back. A number of more than one
piece is longer than 32 characters, so it is text at once and is only checked
against the grammar. The queue takes up to three pieces a cycle and releases
up to three as ``held_t``, in order and with at most two first pieces among
them.

Queue
~~~~~

The queue holds 27 entries in three banks of nine. Queue position ``p`` is
entry ``p / 3`` of bank ``p mod 3``, so the three pieces of a cycle always land
in different banks, and each bank has one write port and one read port. A
registered bank pointer at each end of the queue tells which input lane
writes a bank and which bank feeds an output lane, so the data pass one 3:1
select on the way in and one on the way out. Each entry holds the piece, the
number's encoding and a pending bit. For a converted number (int32, int64 or
binary64) the value replaces the low 64 bits of the piece's data and also
appears in ``num_value``. A number taken as text keeps its text, and
``num_value`` is zero. Other pieces leave with ``num_enc``, ``num_value`` and
``num_beyond_int64`` at zero.

Each bank reads its head entry through a one-hot pointer register, which
steps when that bank's head entry leaves, so no entry address is decoded on
the release path. A second register holds the queue position of the head
entry, against which the results are matched. A result that arrives for an
entry at the head is taken straight into the output register, so the entry
need not be written first. Results come back out of order, each to the entry
whose queue position its tag names.

The queue releases the pieces at the head in order, as many as are ready, up
to three. The third one waits when all three are first pieces, because the
scope stack takes at most two first pieces a cycle. An entry is held from the
cycle after its piece is taken until the result is back, at most 12 cycles
for a binary64 number that waits two cycles for its lane, so at two tokens a
cycle the pieces behind a number fill at most 24 entries. The other three
cover the registered ``in_ready``. Three pieces a cycle can fill the queue
behind a binary64 number and stop the input for a few cycles. The input
cannot keep up that rate for long, because every later piece follows 32 raw
bytes of its token and the input brings 32 bytes a cycle. A stall of the
scope stack lowers ``in_ready`` as soon as the queue fills.

The output register also loads the decode of the released group
(``held_group_t``, see "Held pieces") from the pieces and lanes that it
releases, so the scope stack's grammar loop starts from registers. The
decode adds no cycle to any piece. It loads under a plain enable rather than
the output clock gate, so that it launches on the ungated clock like the
loop's own registers.

The queue entries and the output register load through ``clock_gate``
instances, three for each entry: the piece's fields, the low 64 bits of its
data, and the encoding flags. The low data bits load only from the input or
from a converted value, so a number that stays text keeps its text without a
hold path.

Conversion requests and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``number_pkg`` defines the buses between the two units. A transfer holds at
most two single-piece numbers. Request slot 0 carries the first of them, from
lane 0 or 1, and request slot 1 the second, from lane 1 or 2. The request
names the entry by its queue position, and its ``bank`` field is the index of
the request slot, so that the converter returns the result on the result slot
of the same index. The request is driven from the input pieces in the cycle
they are taken, without a register, and the converter's first stage
registers it. Results leave the converter from registers on two buses.
Result slot ``k`` carries the numbers of request slot ``k`` that need no
binary64 conversion. The binary64 bus carries the numbers that do.

=============== ==== ===========================================================
Request field   Bits Use
=============== ==== ===========================================================
valid           1    a number's text is offered
binary          1    the text has a point, an ``e`` or ``E``, or 19 or more digits
bank            1    request slot, which picks the result slot
tag             5    queue position of the entry
used            32   byte ``i`` of the text is used
data            256  the text, byte 0 in bits 7:0
=============== ==== ===========================================================

=============== ==== ===========================================================
Result field    Bits Use
=============== ==== ===========================================================
valid           1    a result for the tagged entry
tag             5    queue position of the entry
enc             2    ``NUM_INT32``, ``NUM_INT64`` or ``NUM_TEXT``
value           64   int32 sign-extended, or int64
beyond_int64    1    an integer beyond the int64 range
err_syntax      1    the text does not match the number grammar
=============== ==== ===========================================================

=============== ==== ===========================================================
Binary64 field  Bits Use
=============== ==== ===========================================================
valid           1    a result for the tagged entry
bank            1    request slot of the number, not used by the queue
tag             5    queue position of the entry
text            1    the conversion gave up, so the number stays text
value           64   the binary64 bits
=============== ==== ===========================================================

The request path is split between the units. At the converter's ports, the
request's ``used`` and ``data`` arrive behind the hold queue's length decode
and the 2:1 select of the request slot, and its other fields later, since
they only reach registers.

Converter lanes
~~~~~~~~~~~~~~~

Each request slot has a parse lane that finds the sign, the significant
digits and the decimal exponent and checks the grammar. The lane keeps the 19
digits that end at the last significant one, or the first 19 when there are
more, turns them into the 64-bit ``w`` and counts the dropped digits.

A number that needs no binary64 conversion has its encoding chosen next and
leaves on the result slot of its bank. A grammar fault gives ``err_syntax``
with ``NUM_TEXT``. An integer of at most 18 digits (the integer lane) is int32
or int64. An integer of 19 or more digits is int64 when it fits, and otherwise
text with ``beyond_int64`` set.

Every other number enters the binary64 lane, which reads the table entry
``T[q]`` and runs the conversion of the encoding chapter. The result is
binary64 unless the conversion gives up, which leaves the number text. The
binary64 lane takes one number a cycle, the one that has waited first, then
slot 0, then slot 1. A number that finds the lane taken waits in one of two
wait entries with its ``q`` and table entry, and takes its ``w`` from its
parse lane in the next cycle, so the parse lane goes on with the next number.
``soft_int64`` is held at 0 in this revision.

Stage table
~~~~~~~~~~~

Cycle 0 is the cycle in which ``u_hold`` takes the piece that holds the
number's last digit.

===== ======== ================================================================
Cycle Unit     Work
===== ======== ================================================================
0     hold     piece into its entry, text on to the converter
0     number   byte classes, grammar, sign and point removed from the digits
1     number   19-digit window, dropped digits and sticky bit, fraction count,
               exponent value
2     number   digits to three carry-save rows, ``q`` and the table address
               (binary64 lane)
3     number   carry-propagate add gives ``w``, table read, ``217706 q``
4     number   leading-zero count and shift give ``v``, ``E``, entry of the
               macro read selected and registered, encoding of the other
               numbers chosen into their result slot
5     hold     result of a number without conversion into the output
               register (or into the entry)
5     number   Booth partial products of ``v`` by ``Th`` and ``Tl``, three
               levels of 3:2 compression
6     number   five levels of 3:2 compression to sum and carry
7     number   carry-propagate adds give ``H``, ``L``, ``A`` and ``B``
8     number   step 4, the lower half of the product
9     number   steps 5 to 8, rounding and the biased exponent
10    hold     binary64 result into the output register (or into the entry)
11    scope    number at the head of the queue, taken by the scope stack
12    scope    element bytes registered
13    packer   element bytes taken by the packer
===== ======== ================================================================

A number without conversion can be at the head of the queue at cycle 6, but
it waits there behind any earlier number that is still converting. A
binary64 number that waits for the lane is one or two cycles later from
cycle 2 on, so it reaches the head by cycle 13 and the packer by cycle 15,
or by cycle 16 when it also waits a cycle in the scope stack. A number of several pieces is checked in cycles 0 and 1 and can leave
at cycle 2 after its last piece.

Flow control
~~~~~~~~~~~~

``in_ready`` comes from a register. It is low when fewer than three entries
would be free in the next cycle, and when one more pair of binary64 numbers
could overfill the two wait entries. For that, both units count the binary64
lane's backlog at the input, two cycles ahead of the lane: the count grows by
the numbers with ``binary`` set that are taken in a cycle, falls by one a
cycle, and lowers the ready for a cycle whenever it reaches two.
``conv_req_ready`` is the converter's own copy, which the hold queue's pacing
already respects. A low ``out_ready`` holds the output register and lets the
queue fill. With a stream of two tokens a cycle that has a binary64 number in
every eight tokens, ``in_ready`` never falls.

Table
~~~~~

The table sits in three ``sram_256x128`` macros, ``u_table_0`` to
``u_table_2``, and ``u_table_k`` holds entries ``256 k`` to ``256 k + 255``.
Entry ``q + 342`` holds ``T[q]``. Table writes from the ring are registered
beside the macros and written the next cycle. They arrive only while the
engine is idle, so they never meet a read. Only the macro that holds the
entry is enabled, and its output passes one 3:1 select before the register.

Flags
~~~~~

``err_syntax`` is set on a number whose text does not match the grammar, and
for a number of several pieces on its last piece. The aligner's own
``err_syntax`` passes through. ``num_beyond_int64`` is set on an integer
beyond the int64 range, and for a number of several pieces on its last piece.

Unit tests
~~~~~~~~~~

``tests/unit/number/run.sh`` lints both units and runs a Verilator testbench
of ``u_hold`` and ``u_number`` together. ``gen.py`` writes the pieces and the
expected held pieces from the reference model (``model/encoder.py`` and
``model/pow10.py``), with at least 10,000 numbers of each class by default:
int32, int64, 19-digit integers, integers beyond int64, fractions, the
model's conversion samples, numbers of 19 or more significant digits, edge
cases of zero and exponent range, texts of exactly 32 bytes that end in an
exponent digit, invalid texts and numbers of several pieces. The testbench is
built with unknown values made unique (``--x-assign unique --x-initial
unique``), so a register that is used before it is loaded, or a bit select
past the end of a vector, gives a different answer in each power-up state.

The testbench loads ``model/pow10_table.hex`` through the write port and
offers the pieces in groups of one to three lanes, cut at random but never
with more than two first pieces, so that a later piece of a long string or
number can fall in any lane and two long numbers can end in one group. It
stalls the output at random and compares every field of every released
piece, and it fails a release whose valid lanes have a gap, that holds
more than two first pieces, or whose ``held_group_t`` differs from
``group_decode`` of its pieces. At the end it prints how many groups of three it
offered and the later pieces and single-piece numbers in each lane. The
random stream is played once for each power-up seed in ``POWERUP_SEEDS`` (1,
2 and 3 by default).

The other runs keep the output ready and offer as many lanes as the rule
allows.

=========== ====================================== ==============================
Run         Stream                                 Check
=========== ====================================== ==============================
stream      two tokens a cycle, a binary64 number  no input stall, every number
            in every eight tokens                  out within 14 cycles
pairs       two binary64 numbers taken together    every number out within 14
            in every eight tokens                  cycles, stalls allowed
rate        a one-digit integer and a 40-byte      no input stall, three pieces a
            string in turn, with one more string   cycle from the first release
            in every 21 tokens so that the later   to the last, give or take one
            piece moves through every lane         cycle
=========== ====================================== ==============================

Set ``COUNT``, ``SEED``, ``POWERUP_SEEDS`` and ``BUILD_DIR`` to change the
run.

With ``NUMBER_ECO=2``, on a copy patched for ECO 2, every run expects the ECO
2 results. The random stream then adds integers beyond int64 of up to 32
characters and the boundary values around plus and minus 2^63 and 2^64, and
the testbench checks that ``soft_int64`` is asserted for one cycle for each of
them that converts. On the patched copy this mode fails on
``num_beyond_int64``, as the ECO 2 section of the engineering change orders
describes.
