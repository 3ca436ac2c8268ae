=====================================
Layout of the Mended RTL
=====================================

Run 62 lays out both levels again from synthesis, on the RTL of commit
a295700, which mends the three faults of review findings DR-61 to DR-63.
The bank changes (the B4 copy of a restamped busy entry) and so does the
top (eight-bit credit counters, the ingress's port 1), so no database of
release 1.0 is reused. The build folder was empty at the start. It is
also the first run on this machine's OpenROAD build, which differs from
the one that laid out release 1.0.

1. Bank floorplan
=================

The floorplan stopped at the macro placement::

    [INFO MPL-0035] Macro g_way\[1\].u_sram.u_macro placed. Bounding box (34.567um, 35.136um), (51.287um, 77.136um). Orientation R0
    [ERROR MPL-0041] Couldn't place g_way\[2\].u_sram.u_macro. Found overlap with other macros: g_way\[1\].u_sram.u_macro.

Each pair of ways stands back to back with the next. This build's
place_macro truncates a location in microns to database units, so the
computed 51.287 um became 51.286 um, 1 nm inside way 1, and it counts a
shared edge as an overlap too. ``bank_macros.tcl`` now passes each
location a quarter unit above its nearest unit, turns place_macro's check
off, and stops (FLW-912) when two macros' interiors overlap. Way 2 then
lands at 51.287 um, and a copy that placed each pair's second way 1 um
into its first stopped on FLW-912.

2. Bank global route
====================

The bank placed at 52% and its tree needed 1,854 hold buffers. Its
global route needed 24 extra iterations to remove overflow, and the
repair inside the stage ended at -24.3 ps. Detailed routing took 1 h 28
min on 8 threads to 0 violations, and the ECO stage's first round then
read the routed wires at::

    ECO round 1 before, routed parasitics: setup -167.6 ps, hold -17.2 ps, 64 slew and 0 capacitance misses
    [INFO RSZ-0094] Found 1692 endpoints with setup violations.

Every failing path ran through a few nets of the write queue's select
logic (``_27257_`` among them), whose guides left a horizontally
congested gcell column of the south band (x = 90 to 110 um), climbed a
pin channel between the SRAMs past the macro row and came back. The
router had left the column by detours instead of overflow. Global routes
of the same clock-tree database at two layer adjustments read as below
(setup and hold on the global route's parasitics, before any repair).

.. table:: Bank global route by layer adjustment, run 62's clock tree

   ==========  ===========  ===========  =========  ========  ==========  =========
   Adjustment  Nets 50 um   Worst        Setup      TNS       Hold        Runtime
               over HPWL    detour (um)  (ps)       (ns)      (ps)
   ==========  ===========  ===========  =========  ========  ==========  =========
   0.25        137          269          -475.3     -108.3    -93.5       7 min 39
   0.10        45           100          -73.5      -0.75     +1.2        1 min 8
   ==========  ===========  ===========  =========  ========  ==========  =========

The detour is measured as a net's guide length less the half-perimeter of
its pins' cells. At 0.10, M2 carries 43% of its capacity and no gcell
overflows. ``bank_grt_adjust.tcl`` sets 0.10 for the global route and for
each ECO round's incremental route, and the bank was taken again from its
global route. The stage's repair then found 53 setup endpoints where it
had found 218, inserted 217 hold buffers, and the stage's report read
setup +1.05 ps and hold +10.0 ps at 55% utilization.

The slice's placement shows the same behaviour at its own 0.25
(``route_layers.tcl``): 219 nets ran more than 50 um over their
half-perimeter in a global route of its placed database, before its
clock tree, and 149 at 0.10, with 900,324 um and 870,583 um of wire. Its
spines are congested in their own right, and its adjustment is left as
it is until a global route of its clock tree has been judged.

3. Bank detailed route and ECO stage
====================================

The detailed route of the new global route, on 12 threads, came down from
14,259 violations to 20 in five iterations, held 20 for two iterations
that ran on one thread, and reached 0 after nine (1 h 41 min, 363,925 um
of wire against 380,532 um at 0.25). The ECO stage's first round read
the routed wires as below, against -167.6 ps and 64 slew misses on the
route at 0.25::

    ECO round 1 before, routed parasitics: setup -41.3 ps, hold -1.9 ps, 29 slew and 0 capacitance misses
    ECO round 1 after repairs, new nets unrouted: setup 15.5 ps, hold 10.0 ps, 7 slew and 0 capacitance misses
    ECO round 1: 590 nets to route again

Its detailed route of those nets stopped on a pin that no repair had
touched, as the first round on the route at 0.25 had done at another::

    [ERROR DRT-1231] Pin u_wq.g_way\[1\].g_entry\[0\].word_q\[39\]$_DFF_P_/SE does not have access point

The stage then began its fallback, every net routed again from its
guides, and was stopped there, since that route takes about as long as
the first. The bank's ECO stage, finish and views have not been run to
their end on this RTL.

4. Not run
==========

The sparse-victim bank, the slice from its clock tree on, both sign-off
runs of each level and the project's own checks on the layout (flat
timing among them) have not been run on this RTL. The slice's placement
(63%, setup +2.4 ps with ideal clocks) waits for the routed bank's views.
