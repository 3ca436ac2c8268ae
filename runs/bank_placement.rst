=====================================
Bank Placement Runs
=====================================

The bank was placed four times at 1111 ps with the slow and fast corners
loaded, to find what limits its paths before the clock tree.

1. Causes and fixes
===================

Run 1 placed the first netlist with no placement hints. Its worst paths ran
from B3 and B4 registers into the write queue, and from the B2 registers
into the busy-table match. The placer had put the busy table in the north
band, so the match crossed the macro row twice.

Run 2 held every port register in a 2.7 um band along its pin edge, as the
specification asks (within 10 um of the pin). The request pins then sat only
on the east half of the north edge, the registers spread over the whole
width, and the worst slack fell to -164 ps.

Run 3 added a fence for the busy table in the south band, beside the
compare logic that reads it. The worst slack rose to -65 ps over 59
endpoints. The remaining worst path ran from a B2 register through the
32-entry set match and the lowest-busy-way priority chain into
``u_select/b3_low_way``.

Run 5 spread the request pins along the whole north edge in the order of
the registers that they feed, and ran the flow's timing repair after
detailed placement. The worst slack became +39.3 ps with no failing
endpoint.

2. Figures
==========

The figures before and after are listed below, at the slow corner.

.. table:: Bank placement

   =====  =========  ============  =========  ===========  ============
   Run    WNS (ps)   TNS (ps)      Cells      Utilization  SLVT
   =====  =========  ============  =========  ===========  ============
   1      -75.4      -8,668        --         --           --
   2      -164.1     -10,759       --         --           --
   3      -65.0      -1,597        30,750     51.7%        1 cell
   5      +39.3      0             25,877     52%          0
   =====  =========  ============  =========  ===========  ============

The lines of the placement report of run 5 are these::

   slow  setup WNS     39.3 ps  TNS        0.0 ps  hold WNS     10.6 ps
   fast  setup WNS    187.2 ps  TNS        0.0 ps  hold WNS      1.1 ps
   cells 25877 (taps and macros excluded)
   Design area 9873 um^2 52% utilization.

3. Not checked
==============

No clock tree, routing or extraction has run, so the slack rests on
placement wire estimates and on the typical-only SRAM view with its 10%
derate. Hold was judged with ideal clocks only. The two-row macro
arrangement was floorplanned but not yet compared at global route.
