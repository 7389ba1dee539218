Hold queue and number converter
-------------------------------

``u_hold`` keeps the aligner's pieces in order while numbers convert, and
``u_number`` turns each number's text into its encoding. Every single-piece
number goes to the converter as text the cycle it enters the queue, and its
queue entry waits until the result comes back. A number of more than one
piece is longer than 32 characters, so it is text at once and is only checked
against the grammar. The queue releases up to two pieces a cycle, in order, as
``held_t``.

Queue
~~~~~

The queue holds 26 entries in two banks of 13, even positions in bank 0 and
odd positions in bank 1. The two pieces of a cycle always land in different
banks, so each bank has one write port and one read port. Each entry holds
the piece, the number's encoding and a pending bit. For a converted number (int32, int64 or binary64) the value
replaces the low 64 bits of the piece's data and also appears in
``num_value``. A number taken as text keeps its text, and ``num_value`` is
zero. Other pieces leave with ``num_enc``, ``num_value`` and
``num_beyond_int64`` at zero.

Each bank reads its head entry through a one-hot pointer register, which
steps when that bank's head entry leaves, so no entry address is decoded on
the release path. A result that arrives for an entry at the head is taken
straight into the output register, so the entry need not be written first.
Results come back out of order, each to the entry that its tag names. An
entry is held from the cycle after its piece is taken until the result is
back, at most 12 cycles for a binary64 number that waits two cycles for its
lane, so pieces behind a number fill at most 24 entries at two a cycle. The
other two cover the registered ``in_ready``. A stall of the scope stack lowers ``in_ready`` as soon as the
queue fills.

The queue entries and the output register load through ``clock_gate``
instances, three for each entry: the piece's fields, the low 64 bits of its
data, and the encoding flags. The low data bits load only from the input or
from a converted value, so a number that stays text keeps its text without a
hold path.

Conversion requests and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``number_pkg`` defines the buses between the two units. Request slot ``k``
carries input lane ``k`` and names the entry by its bank and its index in the
bank. The request is driven from the input pieces in the cycle they are taken,
without a register, and the converter's first stage registers it. Results
leave the converter from registers on two buses. Result slot ``k`` carries
the numbers of bank ``k`` that need no binary64 conversion, and its tag is the
index. The binary64 bus carries the numbers that do, with their bank.

=============== ==== ===========================================================
Request field   Bits Use
=============== ==== ===========================================================
valid           1    a number's text is offered
binary          1    the text has a point, an ``e`` or ``E``, or 19 or more digits
bank            1    bank of the entry
tag             4    entry within the bank
used            32   byte ``i`` of the text is used
data            256  the text, byte 0 in bits 7:0
=============== ==== ===========================================================

=============== ==== ===========================================================
Result field    Bits Use
=============== ==== ===========================================================
valid           1    a result for the tagged entry
tag             4    entry within the bank
enc             2    ``NUM_INT32``, ``NUM_INT64`` or ``NUM_TEXT``
value           64   int32 sign-extended, or int64
beyond_int64    1    an integer beyond the int64 range
err_syntax      1    the text does not match the number grammar
=============== ==== ===========================================================

=============== ==== ===========================================================
Binary64 field  Bits Use
=============== ==== ===========================================================
valid           1    a result for the tagged entry
bank            1    bank of the entry
tag             4    entry within the bank
text            1    the conversion gave up, so the number stays text
value           64   the binary64 bits
=============== ==== ===========================================================

The request path is split between the units. At the converter's ports, the
request's ``used`` and ``data`` arrive 260 ps after the clock edge, behind the
hold queue's length decode, and its other fields 420 ps after it, since they
only reach registers.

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

``in_ready`` comes from a register. It is low when fewer than two entries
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
past the end of a vector, gives a different answer in each power-up state. The testbench loads
``model/pow10_table.hex`` through the write port, plays the pieces with random
offers and output stalls, and compares every field. The random stream is
played once for each power-up seed in ``POWERUP_SEEDS`` (1, 2 and 3 by
default). A second run plays a stream of two tokens a cycle with a binary64
number in every eight tokens, and checks that no input stall occurs and that
every number leaves within 14 cycles. A third run puts two binary64 numbers
side by side in every eight tokens, so that they are taken together, and
checks the same latency while it lets the input stall. Set ``COUNT``,
``SEED``, ``POWERUP_SEEDS`` and ``BUILD_DIR`` to change the run.

With ``NUMBER_ECO=2``, on a copy patched for ECO 2, every run expects the ECO
2 results. The random stream then adds integers beyond int64 of up to 32
characters and the boundary values around plus and minus 2^63 and 2^64, and
the testbench checks that ``soft_int64`` is asserted for one cycle for each of
them that converts. On the patched copy this mode fails on
``num_beyond_int64``, as the ECO 2 section of the engineering change orders
describes.
