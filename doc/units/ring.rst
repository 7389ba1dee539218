Register ring node
------------------

``u_ring`` is the engine's node on the register ring. It has a part in each
clock domain. ``ring_node`` runs on ``ring_clk`` and handles the ring
protocol, the ring registers (ID, TABLE_INDEX), the ring's copy of CONTROL
and the copies of STATUS and the counters. ``ring_core`` runs on
``core_clk`` and holds CONTROL as the core applies it, the six counters, the
assembly of table entries and the source of the snapshots. Two crossings join
them: ``ring_fifo`` carries configuration writes to the core, and
``ring_snapshot`` carries snapshots back to the copies. Every synchronizer
flop is inside a ``sync_bit`` instance, so you can find each one by its
instance name (``u_*_sync``).

=============================== ===== ========== ==========================================
Port                            Dir   Clock      Use
=============================== ===== ========== ==========================================
core_clk, core_rst              in               core clock and its synchronized reset
ring_clk, ring_rst              in               ring clock and its synchronized reset
scan_en                         in               unused, since the unit has no clock gates
ring_in_valid, ring_in_data     in    ring_clk   ring word in
ring_out_valid, ring_out_data   out   ring_clk   ring word out, from flops
enable                          out   core_clk   CONTROL.ENABLE as applied in the core
table_we                        out   core_clk   one-cycle table write
table_index, table_data         out   core_clk   entry index and its 128 bits, held
doc_out, doc_flagged            in    core_clk   one-cycle events, counted
drop_valid, drop_reason         in    core_clk   one-cycle drop event and its reason
soft_int64                      in    core_clk   STATUS bit 2
idle                            in    core_clk   STATUS bit 0
=============================== ===== ========== ==========================================

Frame handling
~~~~~~~~~~~~~~

Every ring word passes through two flops, an input register and an output
register, so it leaves ``ring_out`` exactly two ``ring_clk`` cycles after it
arrived, whatever it holds. The input register takes the port with no logic
in front of it, and the output register drives the port, so the logic of the
node sits in one ring cycle between them and the 4 ns port budgets are left
to the wiring outside the node.

One flag tells whether the next valid word is a header or a data word. It is
cleared by a ring reset, so the first valid word after it is taken as a
header, and idle cycles between the two words of a frame do not change it.

=============================== ==========================================================
Header arriving                 Header leaving
=============================== ==========================================================
request (type 0, 1), hops 0     type 2, or type 3 on an error; other bits unchanged
request (type 0, 1), hops > 0   hop count less one; other bits unchanged
response (type 2, 3)            unchanged
=============================== ==========================================================

A frame for another node leaves with its data word unchanged. For a request
to this node, the node decides the response type from the header, with the
state of the registers in the cycle in which the header is handled, and
stores the decision. The data word then leaves as zero on an error, as the
register's value on a read, and unchanged on a write. A read takes the value
in the cycle of its data word. A write acts in the cycle of its data word, so
a header that follows it already sees the new state.

Registers
~~~~~~~~~

================= ================== ===============================================
Register          Held in            Notes
================= ================== ===============================================
ID                ring, constant     0x4359454E
CONTROL           ring copy and core the ring copy changes with the write, and the
                                     core's copy drives ``enable`` once the queued
                                     write arrives
STATUS            ring copy          from the snapshot
TABLE_INDEX       ring               10 bits, steps by one with an accepted
                                     TABLE_DATA3
TABLE_DATA0..3    core               read as zero, kept until TABLE_DATA3
counters          core, ring copies  32 bits, wrapping, cleared by a core reset only
================= ================== ===============================================

Reads of the write-only TABLE_DATA registers get a normal response with zero
data, because the interface gives no error for them. A write response echoes
the whole data word, also for CONTROL and TABLE_INDEX, which keep only their
defined bits.

The error response is given in the cases below. The node checks them in this
order, and the first that applies decides.

#. The address is not a register (bits 11:6 not zero, bits 1:0 not zero, or
   above 0x034).
#. The register is a core register (all but ID and TABLE_INDEX) and the ring
   side sees the core in reset.
#. A write to ID, STATUS or a counter.
#. A read of STATUS or a counter while the copies are not valid.
#. A write to TABLE_DATA0 to TABLE_DATA3 that the table rule refuses.
#. A write to CONTROL or TABLE_DATA0 to TABLE_DATA3 that finds the write
   queue full, which can only happen if ``core_clk`` stops.

Copies and snapshots
~~~~~~~~~~~~~~~~~~~~

A snapshot is 203 bits, sampled in one core cycle:

========= ======================================================
Bits      Contents
========= ======================================================
2:0       STATUS (IDLE, ENABLED, SOFT_INT64)
34:3      DOCS_OUT
66:35     DOCS_FLAGGED
98:67     DROP_SYNTAX
130:99    DROP_BSON
162:131   DROP_DEPTH
194:163   DROP_SIZE
202:195   count of CONTROL writes that the core has applied
========= ======================================================

The core side loads the snapshot into a holding register and toggles a
request flag in the same cycle. The ring side synchronizes the request, and
when it differs from the ring's acknowledge flag, it takes the held data
into the copies, sets the valid bit and toggles the acknowledge flag. The
core side synchronizes the acknowledge, and as soon as it equals the
request, it loads the next snapshot. The held data does not change between
the request and its acknowledge, so the multi-bit data needs no synchronizer.
One valid bit covers all seven copies, because every snapshot writes them
together. It is cleared by either reset.

The request reaches the ring side through two flops and is taken at the
third ``ring_clk`` edge after it was raised. The acknowledge comes back
through two ``core_clk`` flops, and the core loads the next snapshot at the
next core edge, which is at most three core cycles (2.2 ns) after the ring
edge. Since that is less than one ring cycle, the period is exactly three
ring cycles, 30 ns, and the testbench measures that. A snapshot sampled
2.2 ns or less after a ring edge is taken 30 ns after that edge and replaced
30 ns later, so a copy is at most 60 ns old. A synchronizer stage that goes
metastable can add one ring cycle to a crossing, which still keeps every copy
under 80 ns old, within the 100 ns that the interface allows.

ENABLED is the core's CONTROL.ENABLE, held high for seven core cycles after
it falls. A packet that ``u_ingress`` takes with the old enable therefore
shows as busy (IDLE low) before any snapshot shows ENABLED low. The hold
assumes that ``enable`` reaches ``idle`` through ``u_ingress`` and the idle
register in under seven core cycles.

Table writes
~~~~~~~~~~~~

The ring side counts every CONTROL write that it puts into the queue, and
the core side counts every CONTROL write that it applies. Both counts are eight bits, reset by
either reset. A write to TABLE_DATA0 to TABLE_DATA3 is accepted only when all
of these hold in the cycle of its header:

* the ring's copy of CONTROL.ENABLE is 0,
* the copies are valid,
* the STATUS copy shows IDLE and not ENABLED,
* the applied count in the copy equals the count of CONTROL writes sent.

The last condition refuses the stale-idle case, where the copy shows the
engine idle and disabled but a CONTROL write that could have started a packet
has not yet reached a snapshot. The difference between the two counts never
exceeds the queue depth plus the writes of one copy's age (about eight), so
eight bits cannot alias.

The core keeps TABLE_DATA0 to TABLE_DATA2 in the low 96 bits of
``table_data``. A TABLE_DATA3 write sets the top 32 bits and ``table_index``
from the index that came with it, and raises ``table_we`` for one cycle. The
ring side steps TABLE_INDEX by one at the same write.

Table writes are not counted, so they may follow each other back to back
once the table is open, and a table of 768 entries loads in 768 times ten
ring cycles (77 us).
