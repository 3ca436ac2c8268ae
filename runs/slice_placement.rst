=====================================
Slice Placement Runs
=====================================

The slice top was placed twice at 1111 ps with the bank as a hardened macro.

1. Causes and fixes
===================

Run 4 used a flow SDC that left ``scan_en`` free without a bound for its
shift-mode paths, and a first abstract of the bank. Of its 7,282 failing
endpoints, 6,984 were ``scan_en`` paths. With those removed in analysis,
the worst slack was -203 ps, on the path from bank 1's request-queue read
pointer to its north-spine register over the 10 um north spine.

Before run 6, the flow SDC gained a nine-cycle setup multicycle on the
``scan_en`` and ``test_mode`` paths, which switch only at the 100 MHz shift
rate, the bank's views were written one corner a session, and the flow ran
its timing repair after detailed placement. The repair took the worst slack
from -161.8 ps to +1.3 ps, by resizing 58 cells and inserting 3 buffers on
the request-queue paths.

2. Figures
==========

The figures before and after are listed below, at the slow corner.

.. table:: Slice placement

   =====  =========  ============  =========  ============
   Run    WNS (ps)   TNS (ps)      Cells      SLVT
   =====  =========  ============  =========  ============
   4      -302.8     -831,281      64,512     --
   6      +1.3       0             49,552     0
   =====  =========  ============  =========  ============

The repair's own lines in run 6 are these::

          0* | ... | -161.782 |   -56557.7 |    -7633.1 |    194
     289* | ... |   -9.363 |   -53389.8 |     -135.8 |    194
    final | ... |    1.316 |   -53339.9 |        0.0 |      0

3. Run 8
========

Run 6 met timing only because the placer put the ingress in the south
spine, leaving 251 slice port registers up to 283 um from their pins, which
breaks the interface rule that every input is registered at its pin. With
a 20 um north spine, the request side fenced at mid-length and the port
registers moved to their pins, the slack was -638.8 ps before repair and
-196.6 ps when the repair was stopped. The limiting path runs from the
ingress port buffer through its output select (fanout 68 to 96) and up to
470 ps of wire into a bank request queue. It needs an RTL change: register
the port buffer's head with a replicated select and store the bank number
with each flit. The settings of run 8 are not committed.

4. Not checked
==============

The fast corner showed -10.9 ps of hold with ideal clocks, which the clock
tree and hold repair are expected to change. Routing has not run.
