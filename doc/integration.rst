Integration notes
=================

Cyanite-ENC is one JSON-to-BSON encoder engine of the database ingest offload
chip, which places four of them behind its PCIe and network ingest paths.
Each engine takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as BSON on a second 256-bit AXI4-Stream. It is delivered as one
flat hard block in ASAP7, with 24 SRAM macros and a core clock of 1.35 GHz.
The encoding is given in *Encoding*, and everything seen at the ports and
registers in *Interface*.

Each instance needs these from the chip:

* a 1.35 GHz core clock and a 100 MHz ring clock, asynchronous to each other,
* two active-low resets,
* a node on the chip register ring, over which software loads the
  power-of-ten table and enables the engine,
* a JSON source and a BSON sink on the core clock,
* tester access to sixteen core scan chains and one ring chain,
* both supplies fed at points 50 um apart on the M9 straps of the block.

In return the block leaves a 24 by 24 um area free of cells and of M1 to M4
for the chip's process and thermal monitor.

Instantiation
-------------

The module is ``cyanite_enc``. You must leave its parameter ``WINDOW_BYTES``
at the default of 32, with which the layout is built (see *Cyanite-ENC
specification*, Sizing parameter). Inputs are sampled and
outputs are driven on the rising edge of their clock.

=================== ===== ==== ========== ==========================================
Port                Dir   Bits Clock      Use
=================== ===== ==== ========== ==========================================
Clocks
------------------------------------------------------------------------------------
core_clk            in    1               core clock, 1.35 GHz
ring_clk            in    1               ring clock, 100 MHz
Resets
------------------------------------------------------------------------------------
core_rst_n          in    1    async      core reset, active low
ring_rst_n          in    1    async      ring reset, active low
Stream input
------------------------------------------------------------------------------------
s_axis_tdata        in    256  core_clk   JSON bytes, byte 0 in bits 7:0
s_axis_tkeep        in    32   core_clk   byte enables
s_axis_tlast        in    1    core_clk   last beat of a document
s_axis_tvalid       in    1    core_clk   beat valid
s_axis_tready       out   1    core_clk   beat accepted
Stream output
------------------------------------------------------------------------------------
m_axis_tdata        out   256  core_clk   BSON bytes, byte 0 in bits 7:0
m_axis_tkeep        out   32   core_clk   byte enables
m_axis_tlast        out   1    core_clk   last beat of a document
m_axis_tuser        out   1    core_clk   software flag (a number taken as text)
m_axis_tvalid       out   1    core_clk   beat valid
m_axis_tready       in    1    core_clk   beat taken
Register ring
------------------------------------------------------------------------------------
ring_in_valid       in    1    ring_clk   ring word valid
ring_in_data        in    32   ring_clk   ring word
ring_out_valid      out   1    ring_clk   ring word valid
ring_out_data       out   32   ring_clk   ring word
Scan and test
------------------------------------------------------------------------------------
scan_en             in    1               scan shift enable
test_mode           in    1               bypasses the reset synchronizers
scan_in             in    16   core_clk   core chain inputs
scan_out            out   16   core_clk   core chain outputs
scan_ring_in        in    1    ring_clk   ring chain input
scan_ring_out       out   1    ring_clk   ring chain output
=================== ===== ==== ========== ==========================================

In functional operation you must hold ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_ring_in`` low. The functional constraints assume
these values, and the scan outputs are gated by ``scan_en``, so they stay
low. The chains are stitched in the layout and exist only in the netlist
of the block, not in the RTL.

Port budgets
------------

The constraints give each port a share of its clock period outside the
block. An input delay is the time that your logic and wiring take before the
port, and an output delay is the time that they need after it. Both count
from the mean clock arrival at the port registers of the block, so the
insertion delay of its clock tree is not charged to the ports.

============================== ===== ======== ==========================================
Ports                          Dir   Outside  Inside the block
============================== ===== ======== ==========================================
s_axis inputs                  in    300 ps   a register near the pins
s_axis_tready                  out   300 ps   driven from a register
m_axis outputs                 out   370 ps   driven from registers near the pins
m_axis_tready                  in    370 ps   the egress skid buffer only
ring_in_valid, ring_in_data    in    4 ns     the ring input register, no logic before
ring_out_valid, ring_out_data  out   4 ns     driven from the ring output register
core_rst_n, ring_rst_n         in    740.7 ps the reset synchronizers
all ports, shift and capture   both  3 ns     \-
============================== ===== ======== ==========================================

All minimum delays are 0, which means hold is checked with no delay outside
the block.
The reset ports are bounded to one core period from the port by a maximum
delay, with no hold check. Setup uncertainty is 22 ps and hold uncertainty
10 ps on both clocks, and cells and nets are derated by 5% early and late
(the SRAM macros by 10%). Setup is signed off at SS (0.63 V, 100 C), and hold
at SS and FF.

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
10 fF load on each output. Drive the inputs at least as strongly and keep the
output loads within 10 fF, or the inside part of the budget no longer holds.

The stream port registers are hung on the core clock tree near its mean
arrival. Sign-off requires each of them to be clocked within 5% of the
period (37.0 ps) of that mean, at SS, TT and FF.

Clocks
------

=========== ========== ================================ ==============================
Clock       Period     Enters                           Reaches
=========== ========== ================================ ==============================
core_clk    740.7 ps   middle of the north edge         the core units, the core side of
                                                        the ring node, the SRAM macros
ring_clk    10 ns      north edge                       the ring side of the ring node
=========== ========== ================================ ==============================

The two clocks are asynchronous, and the block synchronizes all crossings
between them. In the shift and capture modes both clocks run at
10 ns (100 MHz) from the tester.

The clock tree check limits the latest arrival at any register or SRAM to
500 ps and the skew to 75 ps, at SS and FF. On the layout of ``route-r9``
the latest arrival is 533.5 ps and the skew 113.9 ps at SS, both over
(listed as ``clock_tree_skew``), and 321.7 and 59.6 ps at FF.

Resets
------

Both resets are active low and asynchronous at the port. Each is synchronized
into its own domain by three flops with no asynchronous clear, so a reset
starts only while its clock runs, and neither clears any memory. Each must
be held low for at least 40 ns with both clocks running, which covers four
``ring_clk`` cycles and the synchronizers of both domains.

=============== ============================================================
Reset           Effect
=============== ============================================================
core_rst_n      clears the core, its counters and CONTROL in both domains,
                and invalidates the ring copies of STATUS and the
                counters. The ring node keeps passing words, and accesses
                to core registers get the error response. The table must
                be loaded again.
ring_rst_n      clears the ring node and CONTROL in both domains, and
                invalidates the copies. The cleared ENABLE stops the input
                at the next packet boundary, and documents already accepted
                are finished and sent. While it acts inside the ring
                domain, ``ring_out_valid`` is low and ``ring_in`` is
                ignored, so the ring is broken at this node.
both            both effects together
=============== ============================================================

A reset acts inside its domain three cycles of that domain's clock after its
port falls, and ends there three cycles after its port rises. The domain's
outputs follow it at the next edge, so ``s_axis_tready`` and
``m_axis_tvalid`` can stay high until the fourth ``core_clk`` edge after
``core_rst_n`` falls, and the ring node answers and passes words until the
fourth ``ring_clk`` edge after ``ring_rst_n`` falls. The ports can still take
transfers at the first four edges after the fall (a word on ``ring_in`` at
the fourth edge is already ignored). After the release they take no transfer
until the reset has ended inside the domain, and the first ring word or
stream beat may come in the next cycle. The ring side sees a core reset at
most four ``ring_clk`` cycles after ``core_rst_n`` falls, and core registers
answer normally until then. They still give the error response until the
ring side has seen the core reset end, at most four ``ring_clk`` cycles after
``core_rst_n`` rises.

Register ring and table loading
-------------------------------

Connect the four engines in series on the ring, ``ring_out`` of one to
``ring_in`` of the next. A frame is a header and a data word. The hop count
in the header selects the node, because a node takes a request with hop
count 0 and passes any other with the count less one. Each word leaves a node two
``ring_clk`` cycles after it arrived, so each engine adds two cycles to the
ring and the ring never stalls. The frame and register formats are given in
*Interface*, Register ring and Registers.

The power-of-ten table has 768 entries of 128 bits. Entry ``q + 342`` holds
``T[q]`` for ``q`` from -342 to 308 (see *Encoding*, Numbers), and the unused
entries are zero. The reference model writes the table contents, one entry a
line in 32 hex digits (see *Reference model*). It must be loaded after each
core reset and each scan test, while the engine is disabled and idle. At boot
you bring up each engine in this order:

#. Hold ``scan_en`` and ``test_mode`` low, start both clocks and assert both
   resets for at least 40 ns.
#. Release the resets and wait four ``ring_clk`` cycles.
#. Read ID (0x000) to check the hop count. It returns 0x4359454E.
#. Read STATUS (0x008) until it gets a normal response (type 2) that shows
   IDLE set and ENABLED clear. The copy is invalid, and reads get the error response,
   until the first snapshot arrives.
#. Write TABLE_INDEX (0x00C) with the first entry, normally 0.
#. For each entry, write TABLE_DATA0 to TABLE_DATA3 (0x010 to 0x01C), bits
   31:0 first. The write of TABLE_DATA3 writes the entry and steps
   TABLE_INDEX by one.
#. Write CONTROL (0x004) with ENABLE set. Traffic offered before this is
   not accepted.

Check the type of each response, because a table write that the block
refuses gets the error response (type 3) and changes nothing. Table writes may
follow each other back to back once the table is open. A whole table is
6,146 ring words, about 61 us at 100 MHz when nothing else uses the ring.

Status and the counters are read from copies in the ring domain, which are at
most 100 ns old. See *Interface*, Register ring, for the table rule and the
error responses.

Scan and test modes
-------------------

Every flop is a scan flop. There are sixteen core chains, from
``scan_in[15:0]`` to ``scan_out[15:0]`` on ``core_clk``, and one ring chain,
from ``scan_ring_in`` to ``scan_ring_out`` on ``ring_clk``. The clock gates
take ``scan_en`` as their test enable, and the gated registers shift too.

======= ======= ========= ============================================
Mode    scan_en test_mode Clocks
======= ======= ========= ============================================
func    0       0         core 1.35 GHz, ring 100 MHz
shift   1       1         both at 10 ns, chains shifting
capture 0       1         both at 10 ns, reset synchronizers bypassed
======= ======= ========= ============================================

In both test modes ``test_mode`` bypasses the reset synchronizers, so the
reset ports act directly on the registers. The tester must change a reset
port only while both clocks are stopped. In capture mode it must pulse at
most one of the two clocks in each capture cycle, because the ring to core
crossings (from write_gray in ``u_ring.u_fifo`` to its ``u_write_sync``, and
from acknowledge in ``u_ring.u_snapshot`` to its ``u_acknowledge_sync``) are
direct flop-to-flop paths whose hold between the clocks is not timed in
capture mode. All ports have 3 ns, 30% of the tester period, on each side.
After a scan test the table must be loaded again.

Physical
--------

=================== =========================== =======================
Item                Size                        Note
=================== =========================== =======================
Die                 410.238 x 258.660 um        106,112 um2
Core                406.134 x 254.340 um        ratio 1.597
Core inset          2.052 um west and east,
                    2.16 um south and north
=================== =========================== =======================

The outline was fixed at RTL freeze and never grows. Pins are placed by edge:

=============================================================== ===== =====================
Pins                                                            Edge  Note
=============================================================== ===== =====================
s_axis_*                                                        west  M4
m_axis_*                                                        east  M4, in the middle band
core_clk                                                        north M5, at the middle
ring_clk, core_rst_n, ring_rst_n, ring_*, scan_*, test_mode     north M5
=============================================================== ===== =====================

The scan ports stand in pairs on the north edge, ``scan_in[i]`` beside
``scan_out[i]``, in chain order from west to east.

The keep-out for the monitor is 24 by 24 um, centred at 40% of the core width
from its west edge and 25% of its height from its south edge. That puts its
centre about 164.5 um east and 65.7 um north of the die's south-west corner,
in the south part of the number converter's column. The block places no cell
and draws no M1 to M4 shape in it.

Signals route on M1 to M7. M8 and M9 carry the power grid, with horizontal
straps on M8 and vertical straps on M9, each 1.4 um wide every 4.8 um for
each supply.

Supply feed
~~~~~~~~~~~

The chip feeds each supply through bumps every 50 um in each direction, the
two supplies offset by 25 um, and sign-off feeds the grid at these points
only. Measured from the die's south-west corner, the points are:

========= ================================ =================================
Supply    North (y)                        East (x)
========= ================================ =================================
VDD       25, 75, 125, 175, 225 um         the VDD M9 strap nearest to
                                           25, 75, ... 375 um (8 columns)
VSS       50, 100, 150, 200, 250 um        the VSS M9 strap nearest to
                                           50, 100, ... 400 um (8 columns)
========= ================================ =================================

This gives 40 points for each supply. The drop below holds only if the chip
feeds the block's M9 straps at these points.

On ``route-r6`` (whole sign-off run ``signoff-w11``), with the grid as a
crossing mesh, sign-off's static drop is 2.42% on VDD and 2.61% on VSS, both
worst at the scope stack's odd macro. The frozen layout ``route-r9`` has the
same grid and has had no sign-off run. It
was taken at 165.6 mW, with 2.5 mW added for each SRAM macro (see *Design
review*, Closure review, C2). The limit is 3% on each supply. On
``route-r4`` it was 2.55% on each. In a hierarchy the levels share the
limit, because their drops add. With the block's figure that leaves your
grid about 0.38% of each supply (about 2.4 mV at 0.63 V) between the bump
and the block's feed points.

Timing views
------------

``make views`` writes the views of the base revision into
``build/views/base/``, and ``make views-eco1`` and ``make views-eco2`` those
of each ECO revision, from its own routed database, into
``build/views/eco1/`` and ``build/views/eco2/``. Each target ends with a
check of all views.

================================= ======================================================
File                              Contents
================================= ======================================================
cyanite_enc.gds                   layout
cyanite_enc.lef                   abstract, all layers in use blocked over the die
cyanite_enc.v                     netlist with the scan chains, without taps and fillers
cyanite_enc_ss.lib, _tt, _ff      timing model of the functional mode, one per corner
cyanite_enc_ss.spef, _tt, _ff     extracted parasitics, one per corner
func.sdc, shift.sdc, capture.sdc  the modes' constraints
================================= ======================================================

Each Liberty model is written without the input driving cells, because a model
would count the clock port's driver into every arc. Your top level must bring
its own drivers. The models carry the derates of the constraints, and you must
not derate their arcs again. The SRAM macros have typical timing views only, so
paths through them are estimates at SS and FF. The SPEF of each corner comes
from the single RC model of the platform, and the three differ only in the
rounding of a few couplings.

The SDC copies source ``/opt/signoff/sdc.tcl``, which comes with the sign-off
command. Your timing setup must provide that file, or the copies do not read.
The file places the port budgets at the mean clock arrival only when the Tcl
variable ``clock_tree_built`` is 1, and otherwise counts every budget from the
clock port, which moves each stream budget by the core tree's insertion delay
(about 390 ps at SS). On a layout with its clock tree, set the variable to 1
before you read the copies.

ECO revisions
-------------

Each ECO revision is made on the frozen base layout. The SRAM placement, the
power grid and the clock tree stay as they are, and only the few gates that
the order needs change: 96 instances for ECO 1 and 192 for ECO 2, counted
against a limit of 600 (run ``eco-r7``). The ports, outline, pins, keep-out and feed points are
therefore the same in all revisions.

======== ==================================================================
Revision Change at the ports and registers
======== ==================================================================
base     STATUS bit 2 (SOFT_INT64) reads 0.
eco1     One comma may stand before a closing brace or bracket after a
         value (``[1,2,]``). Such documents are encoded instead of dropped
         as syntax faults. No port or register changes.
eco2     An integer beyond int64 of up to 32 characters is encoded as
         binary64 (type 0x01) and does not set ``m_axis_tuser``. Such a
         conversion sets STATUS.SOFT_INT64, which is held until a CONTROL
         write with bit 1 (CLEAR_SOFT_INT64) set clears it. No port changes.
======== ==================================================================

In ECO 2 you clear the bit with a CONTROL write that carries ENABLE at the
value that it must keep, because the same write sets ENABLE. A read may still
show the bit up to 110 ns after the write. A core reset clears the bit, and a
ring reset leaves it set in the core. About 0.2% of integers of 20 to 32
random digits still stay text. In all revisions a number of more than 32
characters is taken as text and sets the software flag. See *Encoding*, ECO 1
and ECO 2, and *Interface*, ECO 2.

Open items
----------

The base's layout is ``route-r9``, which meets setup and hold in the own
timing, with clean routing. It has had no whole sign-off run, and the ECO
revisions made on it have had no sign-off run. The last whole runs, of the
base (``signoff-w11``) and of ECO 1 (``signoff-w12``) on ``route-r6``, ended
SIGNOFF OPEN with no check failed. There the stream port registers of the
ingress were clocked up to 52.1 ps before the clock's mean arrival at SS
(43.1 ps at TT, 37.3 at FF), against 37.0 ps. A top level that times these
ports against the block's budgets should take that much more hold and setup
margin on them, or read the block's timing views, which carry the real clock
arrivals. Release 1.0 (commit ``9ca0e4b``, on ``route-r5``) is the last
release, and its hand-off views are those of that commit. These items are
open:

=============================================== ==================================================
Item                                            Figure
=============================================== ==================================================
floorplan_utilization                           the cells fill 66.4% of the core at the floorplan
                                                against the 56% from which the outline was set;
                                                the outline is kept
global_route_overflow                           39 global-route edges one track over the
                                                capacity kept for detailed routing, all with
                                                free tracks; detailed routing is clean
clock_tree_skew                                 own check: core clock skew 113.9 ps and latest
                                                arrival 533.5 ps at SS, against 75 and 500 ps
cyanite_enc:clocks:port_skew/func/\*/core_clk   sign-off, on ``route-r6``: stream port registers
                                                up to 52.1 ps from the clock's mean arrival at
                                                SS, against 37.0 ps; not measured on
                                                ``route-r9``; the ECO revisions keep the clock
                                                tree
cyanite_enc-eco1:equiv:registers,               sign-off's equivalence check left 4 bits of the
cyanite_enc-eco2:equiv:registers                token scanner's count undecided in both ECO
                                                revisions on ``route-r6`` and ``route-r7``; the
                                                equivalence tool proves each routed ECO netlist
                                                equal to its RTL
sign-off on ``route-r9``                        no whole run of any revision
eco2_number_beyond_flag                         ECO 2 leaves the converter's internal
                                                ``num_beyond_int64`` flag clear on integers beyond
                                                int64; nothing reads it, and no port shows it
=============================================== ==================================================

A number of more than 32 characters is always encoded as text, in the base
revision and in both ECO revisions, so an integer of more than 32 characters
stays text under ECO 2 as well.
