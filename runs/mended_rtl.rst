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
clock tree, and 149 at 0.10, with 900,324 um and 870,583 um of wire, the
worst detour 180 um and 116 um, with no overflow either way. The slice
takes 0.10 too (``route_layers.tcl``, commit 870872f); section 5 gives
its global route.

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

The ECO stage now runs such a round again with the nets on the pins
that the failed tries named routed anew as well, twice at most, before
the last try routes every net again (commit 4ce587a). The round's
repairs are the same each time at a fixed thread count. On 12 threads:

- try 1, with the scan enable's net routed anew: 1,826 violations after
  the first pass, 770 after the second, then DRT-1231 at
  ``u_request.g_entry\[5\].entry_q\[45\]$_DFF_P_/D`` in the third;
- try 2, with both pins' nets: 1,842, 770, 762, 41, 27 and 27, the last
  two passes on one thread, then 0 violations after the seventh pass
  (1 h 43 min).

The first pass of a route of 592 nets thus meets violations over the
whole bank. In a trial on three threads, the wires of the 2,085 further
nets whose M1 or M2 guides cross a new or resized cell were taken away
as well: the first pass then stood at 5,152 violations at 60% against
1,171, and pin access still covered only the 3,905 pins of the changed
cells, so the trial was stopped and not kept. The cause of those
violations is not known.

The second round read the first round's extracted wires at setup
+16.3 ps and hold +7.8 ps with no slew miss, added hold buffers on 14
nets, and its route went from 282 violations after the first pass to 0
after the fifth. The finish read setup +16.25 ps.

4. Bank sign-off and the frozen outline
=======================================

``make signoff-dir_bank`` on that finish (4 threads, 26 min) gave
SIGNOFF FAIL with 27 checks passed, among them slack (setup +7.8 ps,
hold +6.6 ps), DRC, LVS, IR, power (50.5 mW), gate-level simulation,
equivalence and mutants. Two failed::

    fail die_area_um2: 19621 (at most 19450)
    fail synth_cells: 25186, recorded as 24177 (within 484)

The mended RTL synthesizes to 4% more cells than release 1.0's (the B4
copy of the busy entries above all), and ``bank_outline.tcl`` sized the
core from them at 52%: 200.83 x 94.50 um against the frozen 200.18 x
93.96 um, and the slice placed around that bank came to 844.13 x
168.75 um, 142,446 um2 against at most 141,600. The outline is frozen
with the RTL, so ``bank_outline.tcl`` can hold the core at release 1.0's
(``BANK_CORE_WIDTH_UM`` and ``BANK_CORE_HEIGHT_UM``), printing the sized
one beside it; the estimated placed utilization there is 52.5%. A frozen
size that is not a whole number of sites and rows stops the floorplan
(FLW-902, seen on a width of 200.2 um). Section 6 gives why the two
figures are not yet set in ``outline.mk``. The synthesized cell count is a recorded figure,
which a sign-off run with ``--record`` on the new layout brings up to
date.

Every level is therefore to be laid out once more from the bank's
floorplan (run 63).

5. Sparse-victim bank and slice on run 62
=========================================

The sparse-victim ECO on run 62's bank stopped before it changed
anything::

    Error: sparse_eco.tcl, 273 sparse_eco: net u_select.live[0] is not in the base database.

This build's physical repairs kept the names of only two of the eight
``u_select.live`` nets (ways 2 and 7). ``sparse_eco.tcl`` now takes a
net that has lost its name from the register that captures it with no
logic between (``b3_live_q <= live``), traced back through buffers, and
its check of the base rule then explained every victim register's D pin
(commit 5f1258a); it added 132 cells and moved none. Its route was
stopped for run 63.

The slice's tree, on the views of run 62's bank, needed 904 hold buffers
and read setup +0.19 ps and hold +10.0 ps. Its global route with the
layer adjustment of 0.10 (commit 870872f) had no overflow, 11.8% of the
capacity used and 911,604 um of wire; its repair found 655 slew misses,
and setup went from -132.0 ps (TNS -127 ns, the worst at
``u_response_gen.ring_rsp1_flit[42]``) to -13.0 ps over two endpoints
(``u_ack_counter.ack0_live_q[1]``), with hold at +10.0 ps after 195 hold
buffers. That slice stood in the outline that the frozen limits reject,
so its detailed route was not started.

6. Run 63: the bank's placement in the frozen core
===================================================

Run 63's bank, in the frozen outline on 12 threads, stopped in its
global placement::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Its routability passes had inflated the cells by 18.6% (target density
0.62 against the 0.45 set); overflow then fell from 0.95 to 0.65 over 50
iterations while the wire length grew by 20%, with the fenced busy table
and port bands at 0.24 to 0.13. The placement of run 62, in the outline
sized at 52%, had passed the same step. The same step, as the message
suggests, with the step bound (``MAX_PLACE_STEP_COEF``) at 1.03 in place
of 1.05 diverged too; at 1.01 it was still going after 8,470 iterations,
at an overflow of 0.2 and twice the wire length of a converged placement,
and was stopped.

Cause. The placer has four regions in the bank: the core and the three
fences (the north and south port bands and the busy table). Its timing
passes, its routability snapshot and its routability checks are started
when the overflow averaged over the regions falls to a threshold, and the
fences, at 8% to 45% utilization, fall to 0.1 to 0.25 long before the
core. Run 63's log shows each start with the core's own overflow far
above its threshold::

    [INFO GPL-0101]    Iter: 157, overflow: 0.635, keep resizer changes at: 1, HPWL: 128567232
          150 |   0.9726 |  1.285174e+05 |   +0.04% |  7.14e-10 |
    [INFO GPL-0038] Routability snapshot saved at iter = 177
          176 |   0.5984 |  1.310160e+05 |          |           |
          260 |   0.7004 |  1.902720e+05 |  +11.58% |  1.52e-07 |
    [INFO GPL-0040] Routability iteration: 1

The first timing pass ran with the core at 0.97 (its buffers kept), the
snapshot that every routability pass returns to was taken at 0.97, and
the first congestion estimate at 0.70, when the cells were still
gathered in the middle. The estimate read the gathered cells as
congestion (weighted 1.46) and each pass inflated them further, 61% in
run 62's larger core, where the passes ended with twice the wire length,
and up to divergence in the frozen one.

7. Run 64: placement trials in the frozen core
==============================================

Two global placements of run 63's floorplan, each on 4 threads and taken
through detailed placement, the tree and the global route on 6:

- A: the stock thresholds carried to the average, snapshot 0.3,
  routability check 0.18, timing passes at 0.30 and 0.15. The passes
  started with the core at 0.67 (timing and snapshot), 0.44 (first check)
  and 0.29 (second timing pass). Nine routability passes did not reach
  their target and kept the least congested (weighted 1.14, 10.9%
  inflation); the placement converged after 799 iterations with
  268,474 um of half-perimeter wire.
- B: routability passes off, timing passes as in A. It converged after
  398 iterations at 251,666 um.

.. list-table:: Run 64 trials
   :header-rows: 1

   * - Trial
     - Placed (ideal clocks)
     - Tree
     - Global route
   * - A
     - +100.0 ps, 273,180 um estimated
     - 4,154 hold buffers, +5.9 ps
     - no overflow, 387,835 um, setup +5.3 ps, hold +9.9 ps, 135 hold buffers, 55.2% utilization
   * - B
     - +33.8 ps, 256,263 um estimated
     - 5,516 hold buffers, +0.3 ps
     - stopped by hand in its hold repair, once A was taken

A is taken into the flow (``GLOBAL_PLACEMENT_ARGS`` in the bank's
settings, commit 593a480). Trial B's tree first stopped because the bank's
clock net was not of type CLOCK: only the routability passes set it, and
the tree script took the macros' clock pins by that type. The script now
takes the clock net from the constraints' clock sources.

8. Run 65: the bank in the frozen core
======================================

The bank from synthesis on, 12 threads, with commit 593a480's settings
(the slice placed beside it on 3 threads against the placed bank's
abstract). Its placement repeated trial A's exactly (the same wire
length at every step), so the tree and global route read as in section
7: 4,154 hold buffers from the tree, no overflow, setup +5.3 ps and hold
+9.9 ps. The detailed route ended with no violation after seven passes
(13,468, 2,344, 1,745, 39, 9, 8, 0) in 1 h 13 min, with 330,482 um of
wire and 380,285 vias.

The ECO stage's first round read the routed wires at -35.5 ps and hold
+1.1 ps with two slew misses, and its repairs (one buffer, seven cells
resized, 146 hold buffers) left +16.7 ps and +10.0 ps with 308 nets to
route. Its detailed route stopped twice on a pin of the fenced busy
table, each time in the third pass after 1,207 and 764 violations::

    [ERROR DRT-1231] Pin u_busy.g_entry\[11\].set_equal_q$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_busy.g_entry\[13\].recall_q$_DFF_P_/D does not have access point

The third try, with both pins' nets routed anew, ended with no violation
after five passes (1,219, 765, 751, 5, 0) in 34 min. The second round
read +16.6 ps and hold +8.6 ps, added 7 hold buffers and routed 14 nets
again; its route ended with no violation after seven passes (347, 340,
340, 4, 1, 1, 0) in 44 min. The finish's report read setup +16.16 ps,
hold +6.67 ps, 33,877 cells and 55.3% utilization, on a die of
19,448.7 um2; the bank's views were then written. The bank has not been
through sign-off.

The slice's outline on this bank is that of release 1.0: a core of
839.38 x 166.05 um and a die of 141,555 um2. Placed against the bank's
placed abstract it had 56,134 cells and setup +1.5 ps with ideal
clocks.

9. Run 66: the bank's sign-off and the slice's tree and routes
==============================================================

``make signoff-dir_bank`` on run 65's bank (3 threads, beside the slice's
stages) gave SIGNOFF FAIL on the record check alone; every other check
passed, among them goals (die 19,449 um2 against at most 19,450), slack
(setup +7.4 ps at SS, hold +5.6 ps at FF), clocks (clock slew 35.5 ps,
port-register skew 27.9 ps), IR drop (0.56%), DRC and LVS. The record
check compares the main figures with those recorded for release 1.0's
bank (run 60), which this layout moved by more than 2%::

    fail cell_area_um2: 4707.4, recorded as 4881 (within 97.6)
    fail synth_cells: 25186, recorded as 24177 (within 484)
    fail wire_length_um: 3.3074e+05, recorded as 3.6579e+05 (within 7.32e+03)

The figures are recorded by the single ``make signoff`` run with
``SIGNOFF_FLAGS=--record`` that signs off both levels; until then the
bank is not signed off.

The slice went on from run 65's placement on 11 threads, against run
65's routed bank views. Its tree took 11 minutes: the stage's own repair
ended at setup +0.2 ps and hold +1.4 ps, short of its 10 ps hold margin
(RSZ-0064). The global route took 40 minutes and ended with no overflow
after its extra iterations, 911,699 um of wire and 63% utilization; its
repair took setup from -30.3 ps to +0.2 ps and added 43 hold buffers,
and the stage's report read setup +1.8 ps and hold +10.0 ps.

The detailed route ended with no violation after nine passes (30,352,
4,940, 3,764, 380, 48, 17, 8, 8, 0) in 2 h 48 min, 2 h 56 min for the
stage, at a peak of 26.5 GB, with 803,970 um of wire and 665,669 vias;
the sparse-victim bank's ECO ran beside it on 4 threads for most of that
time. ``runs/dir_slice_run66_route.png`` is this routed slice (cells as
outlines, banks as their abstracts, the register files' pins in red),
drawn by ``flow/scripts/layout_image.py`` from a DEF written from the
stage's database; at that scale the cells' outlines cover the wires.

The ECO stage's extraction was run. Timed on it at both corners, as the
first round reads it, the routed slice stands at::

    ECO round 1 before, routed parasitics: setup -70.4 ps, hold -9.4 ps, 58 slew and 0 capacitance misses

Setup is worst from ``u_response_gen.read_ptr_q[1]`` through a chain of
five repeaters and two more behind an inverter into
``ring_rsp1_flit[52]`` (total negative slack -2,378 ps), and hold
between two bits of ``u_tracker_pool.bank_q``. These are the misses that
the ECO stage's rounds exist to repair; whether its rounds as committed
(among them the third round and the first round's channel buffers,
written for release 1.0's layout) are needed on this layout is read from
what each round changes once the stage has run.

The first round was then run on 11 threads. Its repairs read::

    slice_eco_repair: 26 nets cross the bank row with a load over 288 ps
    ECO round 1 after the channel buffers, their nets unrouted: setup -70.4 ps, hold -9.4 ps, 50 slew and 0 capacitance misses
    ECO round 1 after the free repair_design: setup -73.3 ps, hold -9.4 ps, 6 slew and 0 capacitance misses
    ECO round 1 after repairs, new nets unrouted: setup 0.1 ps, hold 5.1 ps, 6 slew and 0 capacitance misses
    ECO round 1: 499 nets to route again

so the first round's channel buffers are needed on this layout as on
release 1.0's. Its route of every net from its guides
(``slice_eco_pre.tcl``) was stopped by hand in its first pass, at 80%
with 18,142 violations after 30 minutes and 25.3 GB, since at the route
stage's pace it would have taken over two hours; the ECO stage starts
again from that round, with the route stage's database unchanged.

The sparse-victim bank was started beside the slice on 4 threads. Its
first try was stopped by hand in the ECO's route, since that route held
15.8 GB and the slice's 20.8 GB with 10 GB left free and the slice's
routes still to grow. The second try, started once the slice's route had
shown its peak, ran ``sparse_eco.tcl`` to its end: 132 cells added and
none moved (at most 400), the changed register inputs proved against the
patched RTL, and a detailed route of 1 h 36 min on 4 threads with no
violation after its passes (469, 14, 0). It was stopped by hand in the
extraction that follows, a minute after that run's stamp was written, so
the stage goes on from its first ECO round.

10. Run 66 resumed: the sparse-victim bank and the slice's ECO rounds
=====================================================================

The sparse-victim bank went on from its first ECO round on 4 threads,
beside the slice's ECO stage on 11. That round first stopped before its
route: one net that kept its four pins had lost its whole wire, a scan
link from ``u_wq.g_way[7].g_entry[0].word_q[59]`` to ``word_q[58]``'s
scan input. A copy of ``eco_route.tcl`` that printed that net's wire
after each step showed it whole after ``repair_design`` and setup repair
and gone after ``repair_timing -hold``. ``eco_route.tcl`` now routes such
a net again with the changed ones (commit 27329f9); a net that keeps its
pins and only part of its wire still stops the round. The base bank's
and the slice's rounds that had run met no such net, and their stages
were restamped for the new script with that reason. The same net lost
its wire in the second round too::

    ECO round 1 before, routed parasitics: setup -18.8 ps, hold 9.4 ps, 0 slew and 0 capacitance misses
    ECO round 1 after repairs, new nets unrouted: setup 17.2 ps, hold 10.1 ps, 0 slew and 0 capacitance misses
    ECO round 1: 27 nets to route again
    ECO round 2 before, routed parasitics: setup 17.0 ps, hold 9.5 ps, 0 slew and 0 capacitance misses
    ECO round 2 after repairs, new nets unrouted: setup 17.0 ps, hold 10.1 ps, 0 slew and 0 capacitance misses
    ECO round 2: 7 nets to route again

Round 1's route ended clean after seven passes (393, 215, 208, 17, 8, 8,
0) in 1 h 43 min, round 2's after five (224, 216, 216, 7, 0) in 1 h 9 min,
at 15.5 GB. The finish read setup +17.3 ps and hold +6.5 ps with no slew
miss, at 55% utilization, and the views were written.

``make signoff-dir_bank_eco`` on that bank (4 threads, 26 minutes) gave
SIGNOFF FAIL on the record check alone, like the base bank's in section
9. Every other check passed: slack (setup +8.3 ps at SS, hold +5.7 ps at
FF), goals (die 19,449 um2, 139 ECO cells against at most 400), frozen
(139 cells added, 4 resized, none moved or removed), clocks (clock slew
35.5 ps, port-register skew 27.5 ps), IR drop 0.56%, DRC, LVS, equiv,
gatesim, bench, coverage and mutants. The figures that moved more than
the record allows from release 1.0's::

    cell area 4721.5, recorded as 4904.9
    ECO cells 139, recorded as 274
    synthesized cells 25302, recorded as 24476
    wire length 3.3563e+05, recorded as 3.7146e+05

The slice's first round routed every net again from its guides, with no
violation after nine passes (30,482, 5,027, 3,747, 360, 21, 3, 2, 2, 0)
in 2 h 41 min at a peak of 28.6 GB. The second round read that route on
its own extraction, which moved every wire::

    ECO round 2 before, routed parasitics: setup -54.6 ps, hold -6.4 ps, 28 slew and 0 capacitance misses
    ECO round 2 after the free repair_design: setup -54.6 ps, hold -6.4 ps, 2 slew and 0 capacitance misses
    ECO round 2 after repairs, new nets unrouted: setup 10.1 ps, hold 5.0 ps, 2 slew and 0 capacitance misses
    ECO round 2: 291 nets to route again

Its route stopped in its first pass on a pin without an access point, a
scan enable that no repair touched (``u_response_gen.g_entry[7].entry_q[56]``,
DRT-1231), and went again with that pin's net routed anew; that try's
first pass ended with 3,028 violations and no such stop. It was stopped
by hand at 40% of its second pass (2,529 violations), since its passes
would have run for more than another hour, so the stage goes on from
round 2's route. Whether the third round changes
anything on this layout is read once round 2 has ended.

11. Run 67: the layout again from synthesis
===========================================

The build folder of run 66 was lost with its machine, so run 67 lays
out the same commit's flow again from synthesis into an empty build
folder, on a machine of the same kind. Every
stage was given the thread count that run 65 or 66 gave it: the bank 12,
the slice's placement 3, the slice's tree and routes 11, the
sparse-victim bank 4.

The bank repeated run 65 exactly. The tree's 4,154 hold buffers, the
global route's 135, the detailed route's passes (13,468, 2,344, 1,745,
39, 9, 8, 0) with 330,482 um of wire and 380,285 vias, and the ECO
stage's rounds read the same: round 1 from -35.5 ps to +16.7 ps on 308
nets, two tries stopped on DRT-1231 at the same two busy-table pins and
the third clean after five passes (1,219, 765, 751, 5, 0), round 2 on 14
nets clean after seven (347, 340, 340, 4, 1, 1, 0), and the finish read
setup +16.16 ps. The bank took 2 h 18 min from synthesis to its views,
the detailed route 39 min against run 65's 1 h 13 min, and the ECO stage
1 h 21 min. Its sign-off was not run again in run 67; every figure above
is that of the layout that section 9's sign-off read, but the two
databases were not compared, the first having been lost.

The slice's placement repeated run 65's (+1.51 ps with ideal clocks),
and its tree and global route repeated run 66's: setup +0.21 ps and hold
+1.42 ps after the tree, 911,699 um of global route and 43 hold buffers
from its repair.

The slice's detailed route repeated run 66's too: no violation after
nine passes (30,352, 4,940, 3,764, 380, 48, 17, 8, 8, 0), 803,970 um of
wire and 665,669 vias, in 1 h 29 min at a peak of 25.9 GB against 2 h 48
min in run 66. The tree took 7 minutes and the global route 19. The
ECO stage was then started on the routed slice. Its first round read the
routed wires as run 66's did (setup -70.4 ps, hold -9.4 ps, 58 slew
misses; 499 nets to route after its repairs), and its route of every net
met 30,482 violations in its first pass, as run 66's had. That route was
stopped by hand in its second pass, so that no run was left going when
run 67's records were written; the stage keeps the first round's
extraction and goes on from its route.

The sparse-victim ECO on this bank added 132 cells and moved none, as in
run 66. Its route ended with no violation after five passes (1,558,
507, 469, 14, 0; run 66's record gave only the last three), and its
rounds read as in run 66's section 10: round 1 from -18.8 ps to +17.2 ps
on 27 nets, with the same scan link routed again after hold repair had
taken its wire, clean after seven passes (393, 215, 208, 17, 8, 8, 0);
round 2 on 7 nets clean after five (224, 216, 216, 7, 0). The finish
read setup +17.29 ps and hold +6.49 ps, and the views were written. The
ECO took 51 min, round 1 1 h 4 min and round 2 53 min, at a peak of
16.3 GB; this bank's sign-off was not run again in run 67.

12. Not run
===========

On this layout, the slice's ECO stage from its first round's route (its
three rounds), its finish and views, the sparse-victim slice, the
sign-off runs of both slice revisions, the single ``make signoff`` run
with its record, and the project's own checks (flat timing among them)
have not been run. Whether the slice's third ECO round changes anything
on this layout is therefore not known.
