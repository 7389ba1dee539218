Encoding
========

The engine turns one JSON document, RFC 8259, into one BSON document as the
BSON Specification, version 1.1, defines it. A BSON document is an int32
size, its elements and a 0x00 byte, and each size counts from the first byte
of its own size field to its closing 0x00. Every multi-byte field is
little-endian. Array elements are named ``0``, ``1`` and so on, in decimal
with no leading zeros.

Element types
-------------

============================== ========= ===========================================
JSON value                     Type byte Value bytes
============================== ========= ===========================================
object                         0x03      embedded document
array                          0x04      embedded document with index names
string                         0x02      int32 length with the NUL, UTF-8 bytes, 0x00
integer within int32           0x10      int32
integer within int64           0x12      int64
number with fraction, exponent 0x01      binary64
true, false                    0x08      0x01 or 0x00
null                           0x0A      none
number taken as text           0x02      the number's text as a string
============================== ========= ===========================================

An element is its type byte, its name and a 0x00, and its value. The
top-level value must be an object or an array. It becomes the outer document,
with no type byte and no name. Only whitespace (0x20, 0x09, 0x0A, 0x0D) may
follow it in the packet. An empty object or array is the five bytes
``05 00 00 00 00``.

Escapes in names and strings are decoded to UTF-8: ``\"``, ``\\``, ``\/``,
``\b``, ``\f``, ``\n``, ``\r``, ``\t`` and ``\uXXXX`` with four hex digits
of either case. A high surrogate (D800 to DBFF) followed at once by an escaped
low surrogate (DC00 to DFFF) is joined into one code point of four UTF-8 bytes.
``\u0000`` decodes to a 0x00 byte, which a string value may hold and a name
may not.

Numbers
-------

A number must match ``-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][+-]?[0-9]+)?``. Its
significant digits are the digits of its integer and fraction parts, taken
together, with leading zeros removed. With ``D`` the significant digits and
``F`` the count of fraction digits, the value is ``D`` times ten to the power
``q = exponent - F``.

The encoding is chosen by these rules, in this order:

1. A number of more than 32 characters is taken as text.
2. An integer (no fraction, no exponent) of at most 18 significant digits is
   int32 when it lies in -2,147,483,648 to 2,147,483,647, else int64. An
   integer with no significant digit (``0``, ``-0``) is int32 0.
3. An integer of 19 or more significant digits that lies in the int64 range
   is int64.
4. An integer beyond the int64 range is taken as text.
5. Every other number is converted to binary64 as below, and is taken as text
   where the conversion gives up.

The limit of rule 1 counts every character of the number, its sign, point and
exponent included, so ``0.`` with 29 zeros and a ``1`` (32 characters) is
converted, and ``0.`` with 30 zeros and a ``1`` (33 characters) is text.

The conversion keeps the first 19 significant digits as ``w`` and adds the
count of the dropped ones to ``q``. If any dropped digit is not zero, it gives
up. If ``w`` is zero, or ``q`` is below -342, the result is zero with the
number's sign. If ``q`` is above 308, it gives up. Otherwise it follows the
algorithm of Lemire, *Number Parsing at a Gigabyte per Second*, section 5,
with the 128-bit power-of-five table ``T[q]`` (``Th`` its upper and ``Tl`` its
lower 64 bits):

1. ``E = ((217706 * q) >> 16) + 1087``, with an arithmetic shift.
2. ``z`` is the count of leading zeros of ``w``, and ``v = w << z``.
3. ``(H, L)`` are the upper and lower 64 bits of ``v * Th``.
4. If ``H & 0x1FF`` is 0x1FF and ``L + v`` carries out of 64 bits: with
   ``(A, B)`` the upper and lower 64 bits of ``v * Tl``, set ``L' = L + A``
   modulo 2^64 and ``H' = H`` plus that carry. If ``L'`` is 2^64-1,
   ``H' & 0x1FF`` is 0x1FF and ``B + v`` carries, give up. Else take
   ``H = H'`` and ``L = L'``.
5. ``u = H >> 63``, ``m = H >> (u + 9)`` and ``z = z + 1 - u``.
6. If ``L`` is 0, ``H & 0x1FF`` is 0 and ``m & 3`` is 1, give up, because the
   value may lie halfway between two doubles.
7. ``m = (m + (m & 1)) >> 1``. If ``m`` reaches 2^53, ``m = 2^52`` and
   ``z = z - 1``.
8. The biased exponent is ``e = E - z``. If it lies outside 1 to 2046, give
   up, so subnormal results and overflow are taken as text.
9. The result is the sign, ``e`` and the low 52 bits of ``m``.

``T[q]`` is 5 to the power ``q`` shifted so that bit 127 is its leading one,
and truncated, for ``q`` from 0 to 308. For ``q`` below 0 it is the reciprocal
of 5 to the power ``-q``, shifted the same way and rounded up. Entry
``q + 342`` of the table memory holds ``T[q]``, so 651 of its 768 entries are
used. The table is loaded by software (see the interface).

A number taken as text is encoded as a string holding exactly its JSON text,
and sets the document's software flag (``m_axis_tuser``). Numbers that the
conversion gives up on stay text in every revision.

Drops
-----

A document is dropped, and counted once, when it is not valid JSON (syntax),
when BSON can't carry it (bson), when it nests deeper than 64 levels
(depth), or when its encoded size is over 65,536 bytes (size). Only objects
and arrays count as levels, the top-level one being level 1, so the depth
fault is the opening brace or bracket that would start level 65. BSON can't carry a name that decodes to a 0x00 byte, nor an
unpaired surrogate in a name or a string. A document is also invalid JSON
(syntax) when its string bytes are not well-formed UTF-8 (RFC 3629: no
overlong forms, no surrogates, nothing above U+10FFFF), when a string holds a
byte below 0x20, and when a ``s_axis_tkeep`` fault is seen on any of its
beats.

The reason is taken from the first token, in stream order, that shows one.
Within one token the order is syntax, bson, depth, size. A packet that ends
inside a string is a syntax fault of that string. Faults that belong to no
token (a tkeep fault, any byte but whitespace after the top-level value, a
packet that ends with scopes open) count at the packet's end, after every
token. A token counts
toward size with the bytes that the encoding places from the end of the
previous token's bytes to the end of its own: a name brings its element's
type byte, the name and its 0x00; an array element brings its type byte and
index name; a closing brace or bracket brings its 0x00. The document is over
size at the first token after which this running count passes 65,536.

The rest of a dropped document's packet is consumed up to its ``tlast`` and
read for nothing else.

ECO 1: trailing comma
---------------------

In the base revision a comma ahead of a closing brace or bracket is a syntax
fault, as RFC 8259 requires. With ECO 1, one comma may stand between the last
member of an object or the last element of an array and its closing brace or
bracket, with any whitespace before and after it (``[1,2,]``,
``{"a":1, }``). The document is encoded as if the comma were absent, at every
depth and after a value of any type. Only that one case changes. These stay
syntax faults:

* a comma with no member or element before it (``{,}``, ``[,]``, ``[,1]``,
  ``{,"a":1}``),
* two or more commas in a row (``[1,,]``, ``{"a":1,,}``, ``[1,,2]``),
* a comma after the top-level value (``{},``).

In the scope stack the change is the separator that the close check reads,
as the grammar of the scope stack in Units and pipeline describes: a comma
ahead of a close reads as none where the close's scope holds a value. The
hold queue registers the token's part of that term with each pair, so that
the scope stack's one-cycle loop adds only its top's state to it.

ECO 2
-----

ECO 2 encodes an integer beyond the int64 range as binary64, correctly
rounded, and records each such conversion in STATUS.SOFT_INT64 (see the
interface). Rules 1 to 3 and 5 stay as they are. Rule 4 becomes:

4. An integer beyond the int64 range is converted to binary64 by the
   conversion below, and is taken as text where the conversion gives up.

Such an integer has at least 19 significant digits and, by rule 1, at most
32 characters, so ``q`` is the count of dropped digits, 0 to 13. For these
``q``, ``T[q]`` is 5 to the power ``q`` shifted with nothing truncated, and
``Tl`` is zero. ``(H, L)`` is then the exact product, and step 4 changes
nothing. The conversion differs from that of rule 5 in two places:

* A dropped digit that is not zero does not make it give up. The number then
  lies strictly between ``w`` and ``w + 1`` times ten to the power ``q``.
* Step 6 does not give up. In its place:

  a. If no dropped digit is other than zero, the value is exact. If ``L`` is
     0, bits ``8 + u`` to 0 of ``H`` are zero and ``m & 3`` is 1, the value
     lies halfway between two doubles, and ``m`` is lowered by one so that
     step 7 rounds it to the even one.
  b. If a dropped digit is not zero, the conversion gives up when ``m & 1``
     is 0 and bits ``z`` to ``8 + u`` of ``H`` are all ones, with ``z`` the
     count of leading zeros found in step 2. One more unit in ``w`` raises
     the product by less than 2 to the power ``64 + z``, so only then can the
     next halfway point lie below ``w + 1`` times ten to the power ``q``.
     Otherwise the number rounds as ``w`` times ten to the power ``q`` does.

So every integer beyond int64 of 19 digits, and every one whose dropped
digits are all zero, becomes binary64. Of integers of 20 to 32 random digits,
about 0.2% stay text by rule b. A converted integer does not set the software
flag. A number that stays text sets it, as in the base revision.

Integers of more than 32 characters (33 or more digits, or a sign and 32
digits) are still taken as text by rule 1, so ECO 2 misses the change order
for them. The cause is that such a token reaches the converter in pieces of
32 bytes, and the converter takes only numbers of one piece. A longer number
is only checked against the grammar in the hold queue, which passes no digits
on. Converting it needs a path from the hold queue into the binary64 lane for
the first 19 digits and the digit count of every piece. ECO 2 changes only
the converter and the register ring, so it adds no such path.
