place-r2: placement with the rebuilt packer
===========================================

The flow ran from synthesis through placement on a clean clone of commit
``13f367d``, with eight threads, as the integration check runs it.

============================= =====================
Figure                        Value
============================= =====================
Synthesized cells             176,736 (46,998 registers)
Core                          420.07 x 262.98 um (1.597)
Utilization                   51.8% before scan, 56.5% placed
WNS / TNS at SS               0 / 0 (repair ended at +13 ps)
SLVT share                    3.0% of the logic area
Taps                          no row without a tap
============================= =====================

Timing repair started from 420 failing endpoints at -66.9 ps, worst in the
backfill buffer's bank write data and the converter's product rows, and
closed them all. The floorplan check failed on five macros whose pins did
not face the centre of the cells they connect to. The early sign-off check
failed on two exceptions that named a net synthesis no longer kept
(``u_core_reset.rst``), and on delays given to the scan ports in functional
mode, for which the specification sets no budget. The reset bypass is now
built from kit gates, so case analysis cuts it without exceptions, and the
scan ports carry no delay in functional mode.
