Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was found later by
reading the plan. Each finding below gives its failing case, its severity, the
fix that is now part of the specification, and the test or run that covers
it. Testbench runs are named by their plusargs (see the testbench guide), and
layout runs by their record in ``runs/``. The status column says whether the
covering test or run has been seen to pass on the design as it stands, at
commit ``703e93a`` and later, and for the layout items on ``route-r3``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Writing every input beat into the one-port input macros and reading it
       back takes 256 cycles for a 128-beat document, against 136.
     - serious
     - Words stream through registers. The macros are an overflow store that
       fills only while the classifier stalls, and drains with
       ``s_axis_tready`` low.
     - ``test=workload``, ``test=stall``
     - passes (``bench-r1`` on)
   * - R2
     - The int32 length of a 9,000-byte string, and the type byte ahead of a
       600-byte name, are known hundreds of cycles after they are written.
     - serious
     - Both are written later as patches, like scope sizes.
     - ``test=long``
     - passes
   * - R3
     - 136 cycles is not reachable for every 4 KB document of 256 tokens
       (254 doubles, 254 short strings, deep nests).
     - serious
     - The figure is defined on the benchmark document, and the interface
       gives a bound by resource, summed over 64-byte stretches of the text,
       which the testbench checks on every document at full rate.
     - ``test=workload``, ``test=mixed``, ``make rate``
     - passes: the benchmark at 130 cycles, and the mixed, deep, shapes,
       random and uneven documents within their bounds (``bench-r5``)
   * - R4
     - A size field at bytes 30 to 33 of a word is split, and its second part
       lies in a word still in the packer's staging register.
     - serious
     - Patches are split at word boundaries. Staged parts are merged in the
       packer, and the engine writes only words already written.
     - ``test=mixed`` (size fields at offsets 28 to 31), ``test=stall``
     - passes
   * - R5
     - ``9223372036854775808`` needs a binary64 product in the same cycle as
       another, and 21-digit integers wrap in a 64-bit significand.
     - serious
     - Integers of 19 or more significant digits take the binary64 lane, which
       keeps 19 digits with an exponent and a sticky test, and its last stage
       chooses int64, text or binary64.
     - ``test=numbers``
     - passes
   * - R6
     - ``{"a\u0000b":1}`` and ``["\uD800"]`` give corrupt BSON.
     - serious
     - A fourth drop reason (bson) for a NUL in a name and an unpaired
       surrogate, with surrogate state carried across pieces.
     - ``test=drops``, ``test=mixed`` (split surrogate pair)
     - passes
   * - R7
     - A conversion reads the table before or during its load.
     - serious
     - ENABLE resets to 0 and holds ``s_axis_tready`` low. Table writes are
       refused unless the engine is disabled and idle.
     - ``test=ring``, ``test=resets``
     - passes
   * - R8
     - Counters on ``ring_clk`` miss events, copies read 0 after a ring reset,
       and a read right after a write returns the old value.
     - serious
     - Counters live in the core domain. Copies carry a valid bit, CONTROL's
       copy is written at once, and the refresh period is stated.
     - ``test=ring``, ``test=resets``
     - passes
   * - R9
     - The middle band between the backfill rows is 67 to 77% full with the
       hold queue in it.
     - serious
     - The hold queue sits west of the converter column.
     - placement run (density map)
     - placed at 57% overall (``place-r4``); the band's own density was not measured
   * - R10
     - Channels of 11.6 um between backfill macros get no taps.
     - serious
     - Halos of at most 2 um, and the floorplan script puts taps into every
       channel row.
     - ``signoff run --early`` in CI
     - passes (early check, ``place-r4``)
   * - R11
     - The 16-cycle number bound was counted to the hold queue's head, not
       into the packer.
     - serious
     - At most 14 cycles to the head and one through the scope stack, with
       the stage table in the specification.
     - stage table (Units and pipeline), ``test=numbers``
     - the number unit testbench measures at most 12 cycles to the head, and the scope adds 2; no top-level assertion yet
   * - R12
     - A short document tag can't tell apart the patches of more than four
       documents.
     - serious
     - A document's patches are always the youngest, so a drop rewinds the
       queue to the pointer recorded at the document's start.
     - ``test=drops``
     - passes
   * - R13
     - ``{},`` followed by ``tlast`` was accepted.
     - minor
     - Only whitespace may follow the top-level value.
     - ``test=drops``
     - passes
   * - R14
     - A ``tkeep`` hole on an inner beat breaks the classifier's alignment.
     - minor
     - ``tkeep`` is all ones but on the last beat, and any other beat makes
       the document invalid.
     - ``test=drops``
     - passes
   * - R15
     - The timing budget was optimistic for scan flops.
     - minor
     - The budget table gives 557 ps of logic between registers.
     - sign-off timing at SS
     - passes: +11.1 ps at SS after routing (``signoff-r2``)
   * - R16
     - The keep-out sketch disagreed with its stated position.
     - minor
     - The keep-out sits at 40% of the width and 25% of the height, in the
       converter column.
     - floorplan check in CI
     - passes
   * - R17
     - The grid density for 3% static IR drop was unstated.
     - minor
     - Each rail covers at least 16% of M8 and M9, with M9 straps at most
       10 um apart.
     - sign-off's ir check
     - passes on the crossing mesh (C2 below): 2.35% on VDD and 2.44% on VSS
       (``grid-r1``); the 18.3% cover of ``route-r3`` failed because most of
       its M8 straps were never built

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``{"a":1}``, then 100 beats of spaces, then ``x`` and ``tlast``: the
       document could be released before the stray byte is seen.
     - serious
     - A document is released only after its packet's end has passed the
       scope stack with no fault.
     - ``test=drops``
     - passes
   * - S2
     - ``[1`` followed by 2,000 zeros ``]`` can't wait in the hold queue for
       its last digit.
     - serious
     - A number of more than 32 characters is taken as text at once, so its
       pieces need no conversion and never wait.
     - ``test=numbers``
     - passes
   * - S3
     - A drop after the patch engine has read past the document's start
       pointer rewinds the write pointer behind the read pointer.
     - serious
     - The queue rewinds to the later of the two, and a patch of the dropped
       document in its read-modify-write finishes or is cancelled before the
       next document writes.
     - ``test=drops``, store unit test
     - passes
   * - S4
     - Raw invalid UTF-8 (0xFF, C0 80, a sequence cut by the closing quote)
       passes into BSON strings.
     - serious
     - The classifier checks UTF-8 inside strings with the pending sequence
       carried across words, and a fault makes the document invalid.
     - ``test=drops``
     - passes
   * - S5
     - Clearing ENABLE in mid-packet blocks the rest of the packet, so the
       engine never becomes idle.
     - serious
     - A cleared ENABLE takes effect at the next packet boundary.
     - ``test=ring``
     - passes
   * - S6
     - A stale IDLE copy lets a table write through while a packet is still
       converting.
     - serious
     - Table writes need a STATUS copy sampled after the core applied every
       earlier write, so a cleared ENABLE refuses them until a fresh idle
       snapshot arrives.
     - ``test=ring``, ring unit test
     - passes

Closure review
--------------

The routed and signed-off base design was reviewed again before closure. These
findings came from its sign-off runs and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Sign-off ran only in groups, so no run could give a verdict.
     - serious
     - ``make signoff`` runs the command whole and samples the machine's used
       memory every 30 s.
     - ``signoff-w1`` to ``signoff-w4``, ``signoff-w8``, ``signoff-w11``
     - done: on ``route-r4`` the third whole run ended in 3 hours with
       SIGNOFF FAIL on clocks and goals, 26 checks passed; on ``route-r5``
       the fourth ended in 2 hours 28 minutes at ``-j 4`` (31.5 GiB alone)
       with SIGNOFF FAIL on port skew alone, 27 checks passed; at commit
       ``9ca0e4b`` (``signoff-w8``, 2 hours 6 minutes at ``-j 5``, 29.0 GiB)
       SIGNOFF OPEN, port skew open under its row, 26 checks passed and
       none failed; on ``route-r6`` (``signoff-w11``, 2 hours 46 minutes,
       35.3 GiB) SIGNOFF OPEN the same way, 27 checks passed
   * - C2
     - Static IR drop was 28.0% on VDD and 34.2% on VSS against 3%.
     - serious
     - The grid became a crossing mesh (M2, M7, M8, M9 in turn), so the M8
       straps are all built and spread the bumps' current.
     - sign-off's ir check, ``grid-r1``, ``signoff-w2``, ``signoff-w4``
     - passes: 2.42% on VDD and 2.61% on VSS on ``route-r6``; not run on
       ``route-r9``, which has the same grid
   * - C3
     - Two port registers were clocked 47.5 ps after the mean arrival at SS,
       against 37.0 ps.
     - serious
     - After the tree, the leaves and clock gates of late stream port
       registers are lifted a buffer higher, until the registers lie within
       18 ps of the mean arrival of all the clock's registers, the budgets'
       reference.
     - sign-off's clocks check
     - open after three attempts, listed: ``signoff-w3`` failed it on
       ``route-r4`` (49.6 ps late at SS, the registers had been centred on
       their own mean); ``signoff-w4`` on ``route-r5`` (46.8 ps early at
       SS, 39.9 at TT, 38.8 at FF): tuned within 13 ps of the clock's mean
       on the tree step's estimated wires, whose mean differs from the
       routed one by 27 ps; ``signoff-w11`` on ``route-r6`` (52.1 ps early
       at SS, 43.1 at TT, 37.3 at FF), the same tuning on a routed mean 29 ps
       lower; the cure, a tuning on the extracted clock nets after routing,
       is not made
   * - C4
     - Shift and capture missed setup at SS by 25.2 ps on three paths from
       ``ring_rst_n`` through the bypassed reset tree.
     - serious
     - The layout constraints time the reset ports through the bypass from
       the tester's clock edge.
     - sign-off's slack check
     - passes: shift and capture setup +175.6 ps at SS (``signoff-w2``)
   * - C5
     - A document nested 64 deep took 184 cycles against 136, because a pair
       of structural events waited for the scope stack's window to refill.
     - serious
     - The window takes read data straight from the stack macros and accepts
       a landing pair that fits after the cycle's pushes and pops. The size
       patches then queued in the backfill, so each bank's patch slot merges
       three fields and the patch table drains ahead of new patches.
     - back unit's pair rate at every depth 1 to 64, ``test=deep``
     - passes: depth 64 in 129 cycles against 136
   * - C6
     - Escape-heavy documents took up to 138% of their bound.
     - serious
     - A piece holds back an escape cut at its end for the next piece, and a
       queue lets plain pieces pass one being decoded.
     - front unit's split-escape and plain-piece checks, ``test=rate``,
       ``test=shapes``
     - passes: ``test=rate`` worst document at 96% of its bound, strings of
       escapes among many tokens 301.0 cycles against 322 (``bench-r5``),
       since plain pieces flow past the decoder in a queue of their own
       (Release review, R4)
   * - C7
     - Global routing left 230 edges over the capacity kept for detailed
       routing.
     - minor
     - The patch table moved out of the band's middle, where the banks' read
       buses cross it.
     - global route
     - fails: 39 edges on ``route-r9`` (151 on ``route-r7``, 134 on
       ``route-r6``, 123 on ``route-r5``, 179 on ``route-r4``), all with
       free tracks, after three changes (``route-p``)
   * - C8
     - The clock tree missed its own 75 ps skew target by 4 ps.
     - minor
     - SRAM clock buffers tap the branch of the register nearest their pin
       on the macro's own clock.
     - ``make clock-check``
     - fails on ``route-r9``: 113.9 ps at SS, from the port registers'
       lifts and delay buffers (C3), and the latest arrival at SS is
       533.5 ps against 500, while FF passes (59.6 ps); on ``route-r7`` it
       was 121.0 and 67.8 ps with a latest arrival of 468.9 ps, on
       ``route-r6`` 101.9 and 62.9 ps; on ``route-r5`` it was 131.2 and 78.4 ps with a latest arrival
       of 506.2 ps, and it passed on ``route-r4`` (52.0 and 28.8 ps)
   * - C9
     - A number of more than 32 characters is always text, which a user of
       the block can't see.
     - minor
     - The limit is stated in the encoding and the integration notes.
     - numbers set at 32 and 33 characters
     - passes

Release review
--------------

Release 1.0 (commit ``9ca0e4b``) was reviewed again against the
specification. These findings came from new testbench runs and from reading
the constraints, and each changed the base and both ECO revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Fractions beside inner containers and objects of one member missed
       the throughput bound (``[[1.5,2.5,3.5],...]`` 351.5 cycles against
       308, ``[{"a":1.5},...]`` 252 against 209).
     - serious
     - The binary64 lane takes a waiting number in every cycle, from two
       wait entries, and pauses the input only when they could overfill.
       The hold queue grew (27 entries now). The scope stack holds a close that
       comes behind a held name and its value instead of stalling.
     - ``test=shapes`` in ``make rate``
     - passes in all three revisions (``bench-r2``)
   * - R2
     - A ring reset cleared TABLE_DATA0 to TABLE_DATA2 in the core, so an
       entry finished after it was wrong.
     - serious
     - Only the core reset clears the assembled words.
     - ``test=resets``
     - passes in all three revisions (``bench-r2``)
   * - R3
     - Capture mode cut hold between ``core_clk`` and ``ring_clk`` for a
       reason that is false there, since the tester drives both clocks.
     - minor
     - The exception stands, with the reason that the tester pulses at most
       one of the clocks in each capture cycle, a rule that the integration
       notes now state.
     - reading of ``constraints/capture.sdc``
     - done
   * - R4
     - Long strings, strings of escapes and object members among many tokens
       missed the throughput bound (``[{"name":"<60 n>"},...]`` 302.5 cycles
       against 258, ``["\n\t\n\t",1,...]`` 391.5 against 308, random
       documents 2% to 51% over).
     - serious
     - The scanner, aligner, hold queue, scope stack and packer move three
       pieces a cycle, at most two of them first pieces, so a token of more
       than 32 raw bytes no longer takes a lane from the next token; plain
       pieces flow past the escape decoder through a queue of their own;
       the scope stack's emit stage holds any piece; the packer takes every
       slot of an emit in one cycle; and the hold queue registers each
       group's decode for the scope stack, which met setup on ``route-r9``.
     - ``test=shapes``, ``test=steady``, ``test=uneven`` in ``make rate``;
       the back unit's three-lane rate checks
     - passes in all three revisions (``bench-r5``): the five shapes that
       missed in ``bench-r4`` take 272.0 cycles against 279, 272.0 against
       302, 302.0 against 332, 301.0 against 322 and 282.0 against 341
   * - R5
     - The bound took each count over the whole document, so it promised
       that the engine overlaps the work of any two parts of a document
       however far apart they lie: 100 one-digit integers and a 1,400-byte
       string took 96 cycles against 77.
     - serious
     - The interface takes each count within a 64-byte stretch of the text
       and adds the stretches' largest counts; a token's escapes and BSON
       bytes are shared over its text. The testbench computes each bound so.
     - every run of ``make rate``; the hand-worked document and
       ``+cut_bson`` in ``test=shapes``
     - passes: the uneven documents (94.5 cycles against 103), and the
       random ones at 72% to 82% (``bench-r5``)
