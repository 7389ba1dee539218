Cyanite-ENC specification
=========================

Cyanite-ENC is one JSON-to-binary encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a BSON document on a second 256-bit AXI4-Stream. It is built in
ASAP7 as one flat level, ``cyanite_enc``, at a core clock of 1.35 GHz, with 24
SRAM macros. The encoding is given in :doc:`encoding`, and everything seen at
the ports and registers in :doc:`interface`.

.. toctree::

   encoding
   interface
   pipeline
   physical
   integration
   design_review

Sizing parameter
----------------

``WINDOW_BYTES`` is the parser window, 32 bytes at plan and accepted from 16
to 32. The engine classifies one window and emits ``WINDOW_BYTES/16`` tokens
per cycle. A token is a name, a string, a number, a literal, or an opening or
closing brace or bracket. Commas, colons and whitespace are not tokens.

Benchmark document
------------------

The throughput figure is measured on a stream of benchmark documents. Each is
an object of 127 members in exactly 4,096 bytes of JSON, 256 tokens in all.
Its names are 6 to 10 lower-case letters. Member ``i`` has a string value of
8 to 24 letters when ``i`` is even, an integer when ``i`` is 1 or 5 modulo 8,
a number with a fraction when ``i`` is 3 modulo 8, and ``true``, ``false``
or ``null`` when ``i`` is 7 modulo 8. Whitespace is spread between the
members so that member ``i`` starts as near byte ``32 i`` as the members
before it allow. The model's generator, seeded, writes the documents that the
testbench plays. The BSON of such a document is at most 4,352 bytes (136
words), and the engine must take at most 136 cycles a document in steady
state.
