=====================================
Slice Clock Trunk
=====================================

The slice's clock is now a drawn structure (``slice_clock_trunk.tcl``). A
BUFx12 at the west pin drives a trunk along the north spine to the middle
of the slice, in four stages of 105 um. From there a binary distribution
of equal runs and matched BUFx12 buffers (two stages of 106 um to each
branch point over a gap, one stage of 106 um beyond it) reaches a point
above each bank's clock pin, at x = 102.25, 314.60, 526.96 and 739.31 um,
the quarter and three-quarter points of each half. The runs take twice
the width and spacing of the layers (``clock_trunk``), on M6 and M7 only
in the detailed route (section 9); since run 60 the rule draws M6 and M7
at three times the minimum width with double spacing (section 12). Each
point drives
the bank's tap, beside the bank pin, and one spine buffer, which drives
the taps of the spine quarters above and below the bank, the south ones
across the bank on M7. Every trunk and tap buffer is held in place once
it is legal. The tree builder builds only the leaves, from the spine taps
and the 188 clock-gate outputs (``-clk_nets``). The trial ran in flow
variant ``clk`` on run 46's placement, with the routed bank's views.

1. Quarters and taps
====================

Each spine is cut into quarters midway between bank clock pins, so a
quarter spans its bank and half of each gap beside it. The spine fences
were not used for the regions: they are dropped before the tree and
cover only the middle 267 to 400 um of each spine. On run 46's placement
every register stands in the two middle quarters. A quarter has one tap
for its free registers and one for its clock gates, because the tree
builder does not balance a gated branch against the free one when it is
given the nets: on the placement of runs 39 to 45 the gated registers
were clocked about 100 ps after their gate and 42 to 74 ps after the
free registers of the same tap.

The bank pins hang on their own taps. A bank's registers are clocked
its insertion delay after its pin (the mean of the view's minimum and
maximum clock tree paths, 262.3 ps at SS and 163.6 ps at FF), so every
spine tap is padded at its root with BUFx12 pads and then trimmed by
swapping pads to BUFx12_ASAP7_75t_R, until its registers are clocked that
much after the bank pins. The count is set at both corners at once: the
sum of the tap's two errors over the sum of the two step delays. The
two register files at the ends of the south spine take chains of their
own from the register taps of the end quarters. The points above the
banks are reached within 1.1 ps of each other at SS.

The taps after padding are listed below (the tree stage's log,
placement parasitics, error positive where the registers are early).

.. table:: Spine taps after padding, run 46's placement

   ===============================  =========  ====  =======  ========  ========
   Tap                              Registers  Pads  Trimmed  SS (ps)   FF (ps)
   ===============================  =========  ====  =======  ========  ========
   north quarter 1, free            390        4     2        -8.5      +8.0
   north quarter 1, clock gates     4,132      0     1        -6.6      +14.3
   south quarter 1, free            1,117      2     2        -4.9      +3.5
   south quarter 1, clock gates     1,916      0     1        -12.1     +6.2
   north quarter 2, free            643        4     0        -4.3      +7.7
   north quarter 2, clock gates     1,396      2     3        -13.9     +14.8
   south quarter 2, free            1,455      2     2        -4.9      +3.6
   south quarter 2, clock gates     1,592      0     1        +1.6      +12.7
   ===============================  =========  ====  =======  ========  ========

::

    Clock trunk: 17 buffers, 3793 sinks on 10 spine taps
    Arrival scales to sign-off's mean: 1.0651 late at slow, 0.9368 early at fast
    Registers against the banks' registers: -6.8 ps early at slow, +10.2 ps at fast
    u_conflict_queue.u_queue.u_macro/wclk on clktapnet_south_0_registers through 8 buffers, 104.8 um
    [INFO RSZ-0046] Found 1397 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1148 hold buffers.

2. Before and after
===================

The old scripts (the tree builder's own tree from the west pin, the
banks hung by arrival) were run on the same placement for comparison.
The figures below were read from each tree stage's database in a session
of one corner each, with placement parasitics and the clock wires at
M5's resistance. A register's arrival is taken midway between early and
late and compared with the mean of all registers, as sign-off takes it,
and a bank pin's with that mean less the bank's insertion delay.

.. table:: The slice's clock tree before and after

   ==================================  ===================  ======================  ======================
   Figure                              Run 45, sign-off     Old tree, run 46 place  Trunk, run 46 place
   ==================================  ===================  ======================  ======================
   Bank clock pins against target, SS  bank 3 +157 ps       +28, +96, +123, +141    -3.6 to -4.6 ps
   Bank clock pins against target, FF  --                   +7, +87, +115, +84      +7.9 to +8.7 ps
   Port registers from the mean, SS    79.6 ps, 554 over    48.8 ps, 0 over         22.6 ps, 0 over
   Port registers from the mean, FF    53.0 ps              40.6 ps                 14.9 ps
   Register arrivals, SS               --                   618 to 744 ps           681 to 723 ps
   Clock slew at register pins, SS     106.5 ps (TT)        265.8 ps (u_bank2/clk)  30.1 ps
   Hold endpoints before repair        3,277 (run 39)       5,783                   1,397
   Hold buffers of the tree stage      4,726 (run 39)       4,680                   1,148
   Setup after the stage's repair      +0.07 ps (run 39)    +0.56 ps                +0.92 ps
   Hold at FF after repair             -24.3 ps             -28.6 ps                +10.0 ps
   ==================================  ===================  ======================  ======================

The port registers are the 1,472 registers on paths from and to the ring
and link ports, as sign-off counts them. Setup before repair was
-186.4 ps against -147.2 ps with the old tree, both on the dispatch
buffer's entry path, and both repairs closed it.

3. What went wrong on the way
=============================

The first trials ran on the placement of runs 39 to 45. The tree
builder moves the driver of a net that it is given to the middle of its
leaves. It took the south taps of banks 1 and 2 60 um off their wire
across the bank, and their inputs saw 102 ps of slew. The trunk and tap
buffers are now held (``FIRM``) once legalized.

With the spine taps hung on the point above each bank beside the bank's
tap, banks 1 and 2, whose points drive four spine taps and two runs
across the bank, were clocked 22 ps after banks 0 and 3. The spine taps
now hang on a spine buffer of their own.

The pads were first added with the resizer's ``insert_buffer``. Once it
had buffered the net of the flop ``bank_rst_n[0]$_DFF_P_`` (named at the
top level), the timer's pin for that flop lost its instance: its name
read as ``/CLK`` and its arrival as -INF, and the padding stopped with a
domain error. Pads and chains are now database edits, and the timing
pins are taken afresh for every measurement.

On run 46's placement, timed on late arrivals against the slow view
alone, the taps came out with the bank pins 21 ps late against the
registers at SS and 20 ps at FF, since the late arrival carries the 5% derate and the view's
insertion delay does not. Each arrival is now scaled to sign-off's mean
at its corner (``mean_clock_arrival``). With whole pads alone, rounded,
the registers ended 10.7 ps late at SS and 4.3 ps early at FF against
the banks', and the largest tap 18 ps late at SS; the RVT trims took
that to the table above.

The old scripts stopped on run 46's placement in the tree stage's own
legalization, before the post-tree hook had set the slice's reach::

    [INFO DPL-0035]  clkbuf_regs_0_clk
    [ERROR DPL-0036] Detailed placement failed.

Their comparison run above therefore had the reach set in the pre-tree
hook, as ``slice_clock_trunk.tcl`` now sets it.

4. Global route
===============

The global route of the trunk's tree stage had no overflow after nine
extra iterations (14.2% of the derated resources, 935,193 um of wire).
Its repairs fixed 721 slew misses with 784 buffers, took setup from
-128.5 ps to -6.0 ps with three endpoints left, and took hold from 263
endpoints at -23.2 ps to its 10 ps margin with 398 hold buffers (run 39,
on the old tree, had stopped at -28.5 ps after 920 endpoints at
-51.7 ps)::

    final |  4 |  171 |  28 |  2 |  6 | +0.0% |  -6.024 | -120943.5 | -16.7 | 3 | u_dispatch.g_buffer\[0\].u_snoop_buffer.g_entry\[0\].u_clock_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 398 hold buffers.
    [INFO FLW-0009] Clock clk slack -6.237

The clock was then read again on a global route of that database, one
corner at a time, as in the table of section 2.

.. table:: The trunk's tree on global-route parasitics

   ==================================  ======================  ======================
   Figure                              SS                      FF
   ==================================  ======================  ======================
   Bank clock pins against target      -14.6, -14.4, -4.4,     +1.3, +1.1, +9.2,
                                       -8.1 ps (banks 0 to 3)  +6.2 ps
   Port registers from the mean        17.4 ps, 0 over         11.8 ps, 0 over
   Register arrivals                   709 to 766 ps           433 to 469 ps
   Clock slew at register pins         33.6 ps                 24.2 ps
   ==================================  ======================  ======================

The routed clock is slower than the M5 wire model in which the taps were
padded: the registers' mean arrival at SS rose from 698 to 738 ps and the
bank pins from 432 to 461 ps, so the banks drift early at SS. The east
banks also came out 7 to 10 ps after the west ones, although the trunk's
runs are equal. Bank 1 at -14.6 ps is within the 15 ps allowed, with
little to spare. The same reading gave setup -58.0 ps at SS (TNS
-562 ps), where the stage's own timing reads -6.2 ps. It routes every
net afresh rather than keeping the stage's incremental routes, and the
difference was not traced further.

5. Run 49 in the flow
=====================

Run 49 took run 48's placement (the same netlist on the new grid) through
the flow's tree and global route stages with these scripts and the run 47
bank's views. The tree stage inserted 1,161 hold buffers and ended at
+0.07 ps setup with hold at its 10 ps margin. The global route has no
overflow (14.23% of the derated resources) and ends at -1.69 ps setup
(TNS -4.33 ps) after its repair, with one more hold buffer. The tree,
read at each corner in a session of its own on placement parasitics,
gives the figures below.

.. table:: Run 49 after the tree (one corner a session)

   ==================================  ======================  ======================
   Figure                              SS                      FF
   ==================================  ======================  ======================
   Bank clock pins against target      -3.7 to -4.6 ps         +7.9 to +8.7 ps
   Register files against target       -3.2 to +0.5 ps         +6.7 to +9.4 ps
   Port registers from the mean        22.6 ps, 0 over         14.7 ps, 0 over
   Register arrivals                   681 to 723 ps           410 to 437 ps
   Clock slew at register pins         28.7 ps                 17.9 ps
   ==================================  ======================  ======================

6. Not checked
==============

The figures are on placement and global-route parasitics. The detailed
route, the ECO stage and sign-off have not run on this tree, so the
routed port skew and bank arrivals are not known yet. The tree was
built and padded with every clock wire at M5's resistance. The old scripts were not
taken through the global route on run 46's placement, so section 4 is
compared with run 39 only.

7. Run 51, detailed route stopped
=================================

Run 51 took run 49's global route into the detailed route (12 threads).
The passes left 29,458, 5,037, 4,009, 339, 131, 116, 107, 95 and then
83 violations in three passes running, and the router went on into its
stubborn-tile passes, about three minutes each, with no sign of ending
before its last pass. The report of pass 10 lists every one of the 83 on
the trunk's nets (``clktrunknet_trunk_4``, ``_trunk_2``, ``_spine_0`` to
``_spine_3`` and the branches), none on any other net.

.. table:: Run 51, violations after pass 10

   ===============  =====  =====  =====
   Type             M2     M4     M5
   ===============  =====  =====  =====
   Rect only        3      15     54
   Metal spacing    --     11     --
   ===============  =====  =====  =====

Every ASAP7 routing layer from M2 to M7 is rect-only, so a trunk wire of
double width leaves an L or T shape wherever it meets a via landing of
the default width, and the double spacing could not be kept to the VSS
rails on M4 (``srcs: net:VSS net:clktrunknet_trunk_4``, eight at
y = 160.39 um). No violation was on M6 or M7. The run was stopped.

8. Run 54, the trunk without its rule
=====================================

Run 54 took run 48's placement through the tree and the global route
with the trunk on the default rule. The tree came out about 100 ps later
on the placement estimate (bank clock pins at 554.5 to 556.3 ps against
456.3 to 457.3 ps in run 49, the register files at 849 to 854 ps against
735 to 739 ps), and its repair still met setup (+0.53 ps) and hold at its
margin with 600 hold buffers. On the global route's parasitics it was no
longer balanced::

   final | 2 | 266 | 36 | 0 | 12 | +0.0% | -72.372 | -128911.8 | -879.3 | 20 | u_dispatch.g_buffer\[0\].u_snoop_buffer.g_entry\[2\].u_clock_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 900 endpoints with hold violations.

with hold at -98.4 ps at ``u_ack_counter.ack0_live_q[1]`` during the
repair. The tree is built and balanced on the wide wires, which halve
the trunk's resistance, so the run was stopped in its hold repair.

9. The rule kept on M6 and M7
=============================

The trunk keeps its rule of double width and spacing through the tree
and the global route, as in run 49, and a hook before the detailed route
(``slice_trunk_rule.tcl``) sets the rule's widths and spacings on M2 to M5
back to the layers' own. The trunk's long runs keep their wide wires on
M6 and M7, where run 51 had no violation, and the via landings below them
are drawn at the default width. Segments that the global route put on M4
or M5 become narrower than the tree and the global route assumed; the
ECO stage times them on the extracted wires.

Run 56 took run 48's placement through the tree, global route and
detailed route with it. The tree and the global route repeat run 49 (bank
clock pins at 456.3 to 457.3 ps, 1,161 hold buffers at the tree, no
overflow, setup +0.16 ps after the global route's repair and one more hold
buffer). The detailed route ended with no violations after eight passes
(28,137, 4,830, 3,831, 249, 58, 3, 3, 0) in 61 min on 14 threads, 27.0 GB
at its peak, with 815,535 um of wire, against the 83 left on the trunk in
run 51.

.. table:: Detailed route of the slice with the trunk's rule

   ==========================  ==============  ==============
   Figure                      Run 51          Run 56
   ==========================  ==============  ==============
   Rule on M2 to M5            double          default
   Rule on M6 and M7           double          double
   Violations after pass 7     95              0
   Passes                      stopped at 11   8
   ==========================  ==============  ==============

The ECO stage's first round read the routed slice at -70.9 ps setup (59
endpoints, the worst at ``u_response_gen.ring_rsp1_flit[56]``), hold
-6.7 ps and 67 slew misses on the extracted wires, and +6.4 ps, +5.1 ps
and 27 slew misses on its new, unrouted nets after the repairs, with 408
nets to route again. Whether the trunk's narrower segments on M4 and M5
cause part of that setup loss has not been traced. The round routed every
net again from its guides and ended with no violations after eight passes
(27,770, 4,579, 3,810, 244, 27, 8, 8, 0). The second round read::

   ECO round 2 before, routed parasitics: setup -15.0 ps, hold 3.5 ps, 24 slew and 0 capacitance misses
   ECO round 2 after repairs, new nets unrouted: setup 2.9 ps, hold 5.0 ps, 20 slew and 0 capacitance misses
   ECO round 2: 94 nets to route again

Its detailed route of the changed nets stopped at once on
``[ERROR DRT-1231] Pin g_bank\[0\].u_request_queue.u_lookups.g_entry\[5\].entry_q\[51\]$_DFF_P_/SE
does not have access point``, a scan-enable pin as in runs 41 and 42, and
the stage ran the round again with every net routed anew from its guides
(``eco_reroute_all.tcl``), as ``flow_stage.py`` now does on DRT-1231; the
stopped round's log is kept as ``5_5_eco_DRT-1231.log``. That route, the
finish and the slice's sign-off (run 57) had not ended when this was
written, and why 20 slew misses outlast the second round's repair is not
yet known.

10. Run 58, the second round's route and the finish
===================================================

The session that ran run 57 ended inside the second round's route of
every net. ``flow_stage.py`` now leaves a stamp for each run of a stage,
so that a stage that was stopped goes on from the run that did not
finish; the first three runs of the ECO stage (both runs of round 1 and
round 2's extraction), which had finished before those stamps existed,
were taken as done with ``--resume 3`` and the reason logged beside the
stamps. Round 2's route of its 94 changed nets stopped again on the same
DRT-1231 at the same scan-enable pin, as a repeatable run must, and the
fallback routed every net again from its guides: no violations after
eight passes (27,873, 4,827, 3,794, 220, 26, 3, 3, 0) in 60 min on 14
threads, 29.1 GB at its peak, 815,577 um of wire.

The finish then stopped in the GDS merge on ``Duplicate MACRO name:
dir_bank (inside MACRO) ... file=dir_bank_views.lef``: KLayout reads every
LEF in the final DEF's folder besides the flow's list, and
``slice_bank_views.tcl`` had copied the routed bank's abstract there for
the global route and the ECO stage (run 45's finish came before that
script). The finish now removes that copy first (``flow_stage.py``); the
databases from the global route on hold the library themselves.

The finish's own report, written before the merge stopped, read the
slice at +3.0 ps setup at SS with no negative endpoint, no hold miss and
22 slew misses (worst ``wire21756/A``, 698.6 ps against 320 ps), the
nets that both ECO rounds read and left. ``make signoff`` on commit
be1f642 then signed off the bank and its ECO revision again and failed
the slice on six items:

* slew: the same 22 pins at SS, 15 at TT and FF. ``net21752`` runs from
  ``wire21757`` (a BUFx16f at (464.8, 32.9), south of the bank row) to
  ``wire21756`` (north of it, at (456.8, 138.2)) over 259 um of wire, of
  which 104 um are one M3 run at x = 424.2 um in the 10 um channel
  between banks 1 and 2; that run alone is a 3,252 ohm resistor in
  sign-off's extraction, and the net's 50 fF see 10.6 kohm in all. Six
  more nets cross the bank row in that channel the same way, and five
  bank inputs are driven by two-finger inverters 176 to 187 um away. The
  ECO's repair resizes within a cell's footprint and buffers no routed
  net, and the channel takes no cell (a hard placement blockage), so no
  round could split those runs.
* setup: -17.1 ps at SS from ``link_ack1_flit[13]`` to
  ``u_ack_counter.ack1_live_q[0]`` (5 endpoints). The port budgets count
  from the register whose clock arrives nearest the tree's mean; the
  flow chose it after the tree on estimated wires, sign-off on the
  routed ones. With the SDC read again on the routed parasitics the
  flow's own timer reads -18.5 ps where it read +3.0 ps.
* macros: the database holds the placed bank's abstract as a library
  that no instance uses, beside the routed one that ``slice_bank_views.tcl``
  gave every bank, and the check reads the first master named
  ``dir_bank``: twelve obstruction differences, as in run 45.
* drc: six markers of M6.W.3 (a width that is an even multiple of the
  minimum) on the clock trunk, whose rule kept double width on M6, in
  the 289 of 1,445 windows that the deck sampled.
* frozen (ECO revision): the revision's database is a copy of the base's
  and sign-off refused it as its own start; the goal on ECO cells failed
  with it.
* four pending rows (IR, LVS, clocks, levels) under which nothing failed
  any more: the slice's grid, its abstract at the global route, the
  drawn trunk (port-register skew 25.0 ps at SS against 55.6 ps) and the
  bank's PASS had closed them.

Every other check passed, among them IR drop (VDD 1.25%, VSS 1.23%),
LVS, routing, equivalence and the RTL check, the bench, gate-level
simulation, coverage and mutants. The project's own checks passed except
flat timing (setup -22.3 ps at SS in mission mode, the same port path),
the bank's utilization (56.2%, a pending row) and the ECO revision's IR
split, which refused the revision's reports by their name (fixed, and it
then passes at 0.52% + 1.25%). The figures are in ``runs/signoff.csv``.

11. Run 59, the fix stage
=========================

The ECO rounds are kept as they are, since a change to their scripts
would send the slice through them again (three hours). A stage of its
own, ``fix`` (``flow/scripts/slice_fix.tcl``), now runs on the ECO
stage's result, which that stage keeps as ``5_eco.odb``, timed on its
own extraction:

* the unused library of the placed bank's abstract is removed, once no
  instance refers to it;
* the trunk rule's M6 width returns to the minimum, its double spacing
  kept, so that no spacing shrinks;
* a net that crosses the bank row with a load over 288 ps (90% of the
  limit) takes a BUFx12f at the middle of the channel nearest its
  driver, in a gap of four rows opened in that channel's blockage
  (y = 88.56 to 89.64 um): 21 nets, all in the channel between banks 1
  and 2;
* repair_design then repairs the rest with sizes and buffers free, at a
  10% margin, and setup is repaired to 10 ps after the SDC is read again
  on the extracted wires.

As the stage read itself: setup -18.5 ps and 22 slew misses before; 8
slew misses after the channel buffers (their nets unrouted); 2 after
repair_design (32 buffers in 42 nets, 4 resized); setup +3.8 ps and hold
+5.0 ps after the timing repairs (39 cells resized, 33 of them to
another threshold voltage; 3 hold buffers), 55 cells added and 37
resized, 217 nets to route again. The legalized channel buffers stand in
the gap (x 418.9 to 422.8 um, y 88.56 to 89.37 um). The route of the
217 nets stopped on DRT-1231 at a scan-enable pin
(``g_bank[0].u_request_queue.u_lookups.g_entry[5].entry_q[51]$_DFF_P_/SE``)
that the repairs had not touched, and the fallback routed every net
again from its guides: no violations after nine passes (28,100, 4,691,
3,731, 201, 16, 3, 2, 2, 0) in 1 h 32 min on 14 threads (with this
project's continuous-integration run beside it at low priority), 30.1 GB
at its peak, 817,185 um of wire.

The finish's timing report of run 59 then read the slice worse than run
58, not better: setup -163.6 ps at its worst (TNS -1,268.7 ps), 5 hold
misses and 29 slew misses, against +3.0 ps, none and 22. Its worst path
runs from ``u_dispatch.response[227]`` to the response generator through
the east branch of the trunk, whose wire from ``clktrunk_trunk_4`` to
``clktrunk_branch_east_1`` shows 49.3 ps of delay and 156 ps of slew.
The cause is not yet found. The first suspect is the fix stage's own
second item: it narrowed the trunk's M6 wires to the minimum width after
the parasitics that it timed on had been extracted from the wide ones,
so neither its repairs nor its route saw the trunk's higher resistance.
The finish was stopped in its GDS merge, at the session's end; run 59's
database is not signed off, and the slice's record of sign-off stays run
58. The next step is to read run 59's trunk arrivals against run 58's at
each bank and tap, and to meet M6.W.3 with a width that is an odd
multiple of the minimum (three times) rather than the minimum, if the
narrowing is the cause.


12. Run 60, the slice rebuilt
=============================

The build folder of the earlier runs was lost with the machine that held
it, run 59's databases among them, so its trunk arrivals could not be
read against run 58's as section 11 planned. Run 60 builds both levels
again from an empty folder on commits 37160a5 and 5ae258e, which take
the records' reading of runs 54 and 59 into the flow:

* The tree is balanced on the trunk's wires as the tree builder models
  them, and a later change of width unbalances it: at the default width
  the tree came out about 100 ps later (run 54), and M6 narrowed after
  the ECO stage read setup -163.6 ps (run 59). The trunk's rule now
  draws M6 and M7 at three times the minimum width from the tree on (an
  odd multiple, which M6.W.3 and M7.W.3 allow), and nothing narrows them
  afterwards; ``slice_trunk_rule.tcl`` returns the layers below M6 to
  their own width before the detailed route, as before, and stops the
  route if the rule would draw an even multiple on any layer. It was
  seen stopping on run 60's tree with M6 set to double width.
* The fix stage is gone, and its repairs run inside the ECO stage's
  rounds (``slice_eco_repair.tcl``, through the ``ECO_REPAIR_TCL`` hook
  of ``eco_route.tcl``): the unused abstract removed and the SDC read
  again on the routed wires in each round, the channel buffers in the
  first round, and repair_design with sizes and buffers free in each.
  The first round routes every net again in any case, so the channel
  buffers cost no route of their own (run 59's fix stage had fallen
  back to routing every net, 1 h 32 min), and the second round repairs
  on the extraction of the first one's new wires, which the fix stage
  never had. The slice's ECO setup margin is 10 ps.

The first tree of run 60 kept M2 to M5 at their own width from the
start and came out exactly as run 54's (bank clock pins at 554.5 to
556.3 ps, 600 hold buffers, setup +0.53 ps): the tree builder's wire
model is M5 (``clock_tree_pre.tcl``) at the rule's M5 width, so the
trunk's M6 and M7 widths do not enter the tree at all. It was stopped in
its global route, and the rule keeps double width on M2 to M5 through
the tree and the global route again. The second tree repeats run 49's:
bank clock pins at 456.3 to 457.3 ps, the register files at 735.2 to
739.1 ps, 1,161 hold buffers, setup +0.59 ps and hold at its 10 ps
margin. The global route has no overflow (14.23% of the derated
resources, 936,235 um); its repair_design inserted 814 buffers in 466
nets, and its setup repair took -173.3 ps (145 endpoints, the worst at
the enable of ``u_dispatch.g_buffer[0].u_snoop_buffer.g_entry[0]``'s
clock gate) to +0.16 ps with one hold buffer, run 56's figures. The
global route's estimate does not show the wider M6 and M7 either; the
ECO stage's extraction is the first reading of them.

The detailed route (commit 5ae258e, 9 threads) ran with the trunk rule at
96 nm on M6 and M7 (``Trunk rule widths`` in its log) and ended with no
violations after nine passes (27,831, 4,735, 3,747, 176, 58, 10, 1, 1,
0) in 1 h 50 min, 26.1 GB at its peak, with 815,526 um of wire against
run 56's 815,535 um. The ECO stage, the finish, the slice's views, its
sparse-victim revision and sign-off have not yet run on it; whether the
wider M6 and M7 clear M6.W.3 and leave the tree balanced on the
extracted wires is therefore not yet known.

13. Run 60, the ECO stage and the finish
========================================

The ECO stage ran on run 60's routed slice (commit aa2f662, 14 threads).
Its two rounds, as each logged itself (``ECO round N`` and
``slice_eco_repair`` lines):

.. table:: Run 60, the slice's ECO rounds

   =====================================  ==================  ==================
   Reading                                Round 1             Round 2
   =====================================  ==================  ==================
   before, on its routed parasitics       -55.9 ps, hold      -92.6 ps, hold
                                          -5.8 ps, 72 slew    +1.6 ps, 20 slew
   port references read again             -55.9 ps, hold      -92.6 ps, hold
                                          -2.0 ps             +4.3 ps
   unused bank library                    removed             none left
   channel buffers                        28 nets (49 slew    --
                                          misses left)
   free repair_design                     64 buffers, 11      18 buffers in 29
                                          resized; 9 slew     nets, 5 resized;
                                          left                -60.0 ps, 2 slew
   setup and hold repair (new nets        +3.3 ps, hold       +11.0 ps, hold
   unparasitic)                           +5.1 ps; 48 hold    +5.1 ps; 21
                                          buffers             resized, 6 hold
                                                              buffers
   nets to route again                    468, then every     108; stopped on
                                          net (the round      DRT-1231, then
                                          routes all)         every net
   detailed route                         0 violations        0 violations
                                          after 8 passes,     after 8 passes,
                                          1 h 17 min, 29.4    1 h 34 min, 31.1
                                          GB, 818,780 um      GB, 818,701 um
   =====================================  ==================  ==================

The channel buffers went where section 11 planned: gaps of four rows
were opened in two channels (x 416.93 to 424.66 um and 629.26 to
636.98 um, y 88.56 to 89.64 um), and every one of the 28 nets that
crossed the bank row with a load over 288 ps took a BUFx12f there. The
unused library of the placed bank's abstract was removed in round 1.

Round 2's route of its 108 changed nets was not cheap even before it
stopped: 2,547 violations after its first pass (23 min) and 1,476 in its
third, when it stopped on DRT-1231 at
``u_conflict_queue.g_entry[49].waits_q[0]$_DFF_P_/SI``, a scan input
that the round had not touched; the fallback then routed every net
again from its guides (``5_5_eco_DRT-1231.log`` keeps the stopped run).

The finish's report read setup -44.84 ps at SS on one endpoint, 8 slew
misses (worst ``_76748_/C``, 351.4 ps against 320 ps) and a worst hold
of -5.67 ps at FF on the input ``ring_req0_valid`` (130 endpoints, TNS
-124.6 ps; the finish times the ports with the flow's own budgets,
which the ECO rounds had replaced by the ones measured on the routed
wires). The ECO's own last reading was +11.0 ps and 2 slew misses. The
worst setup path runs from ``u_cfg_decoder.address_q[2]`` (clocked
through the north 2 registers' tap at 820.9 ps) to
``u_cfg_decoder.state_q[4]`` (north 1 registers' tap, 736.9 ps after the
period), so 84 ps of the two taps' skew stand against it less 30.0 ps of
reconvergence credit; on the data side a BUFx2 (``wire22386``) drives
``_43911_``, an INVx3 whose input slew is 349.7 ps and whose own delay
171.3 ps. ``wire22386`` is in neither the routed slice before the
ECO (``5_route_drt.odb``) nor round 1's edited database
(``5_eco_round1_grt.odb``), each read by name: round 2's repair_design
inserted it, timed without parasitics.

The difference between the ECO's last reading and the finish's has the
cause that ``slice_routing.rst`` gives for run 45 (EST-0027):
each round's repairs time the nets that they create without parasitics
(EST-0027), and round 2's repairs were then followed by a route of
every net, so that no round read the wires that the finish reads. Both
rounds routed every net (round 1 by design, round 2 through the
DRT-1231 fallback), so the finish's wires are a third route of the
slice, which only the finish and sign-off have timed.

Against run 58 (section 10), the finish of run 60 kept the slice's
macros clean and cut the slew misses from 22 (worst 698.6 ps) to 8
(worst 351.4 ps), and its setup miss moved from five port paths
(-17.1 ps) to one cross-tap path (-44.8 ps). Sign-off on it is in
section 14.

14. Run 60, sign-off
====================

``signoff run`` on each level and revision of run 60, one run at a
time on the same build (the steps of ``make signoff``, each run on its
own as the slice's stages finished), and the project's own checks:

.. table:: Run 60, sign-off of the base revision

   ===================  =========================================  ==============
   Check                Run 60                                     Run 58
   ===================  =========================================  ==============
   verdict, dir_bank    SIGNOFF PASS, +9.6 / +5.0 ps               SIGNOFF PASS
   verdict, dir_slice   SIGNOFF FAIL: slack, electrical (open);    SIGNOFF FAIL
                        drc, macros (their pending rows only)
   setup at SS          -44.8 ps, 1 endpoint (cross-tap path)      -17.1 ps, 5
   hold                 +4.2 ps                                    +4.0 ps
   slew                 8 pins at SS, 1 at TT and FF (351.4 ps)    22 and 15
                                                                   (698.6 ps)
   DRC (deck)           0 violations in 289 of 1,445 windows       6 M6.W.3
   macros               passes (unused abstract removed)           12 differences
   IR drop              VDD 1.25%, VSS 1.23%                       1.25%, 1.23%
   port-register skew   26.4 / 20.0 / 17.3 ps at SS / TT / FF      25.0 / 18.8 /
                                                                   17.1 ps
   clock slew           27.0 ps                                    26.1 ps
   flat timing          setup -44.8 ps at SS (TNS -55.5 ps), hold  -22.3 ps,
                        +4.7 ps at FF, shift mode met              +4.0 ps
   ===================  =========================================  ==============

The drc and macros checks failed only on their pending rows, under which
nothing failed any more; both rows are removed, so the M6 width at three
times the minimum and the ECO round's removal of the unused library are
confirmed. LVS, routing, equivalence, the RTL check, the bench,
gate-level simulation, coverage and mutants passed as in run 58. The
project's own four-state, scan shift (every chain of both levels in both
revisions), SLVT share (top 1.2%), exceptions and IR split checks
passed; the outline check fails on the bank's utilization (56.2%, its
pending row) alone.

What stays open on the slice is the ECO stage's, as section 13 reads
it. The next attempt is planned from the paths, not from settings:

* a last round that creates no net: threshold-voltage swaps (same
  footprint, no route) and sizes, timed on the extraction of the route
  before it, so that what it reads is what sign-off reads; the failing
  path's INVx3 and the BUFx2 before it, and the drivers of the 8 slew
  misses, are such cells;
* a DRT-1231 fallback that clears the wires of the nets at the pin
  without access and routes again, instead of every net, so that the
  round that repairs is followed by a route of its own nets only.

The sparse-victim slice (the base slice's layout with the ECO bank's
views and GDS) gives the same verdict on the same two misses (setup
-44.8 ps on the same path, the same 8 slew misses): its frozen check
found no change to ports, pins, outline, clock tree, netlist or
placement, no cell was added at the top, and its levels check read the
ECO bank's SIGNOFF PASS. Its drc and macros checks failed only on the
pending rows above, which were removed while it ran. Flat timing of the
revision reads setup -44.8 ps at SS (TNS -59.0 ps) and hold +4.7 ps at
FF; its IR split passes at 0.52% and 1.25%. ``make handoff`` collected
both revisions of run 60.

15. Run 61, a third ECO round that makes no net
===============================================

Run 61 is run 60's slice with a third round added to its ECO stage
(``flow/scripts/slice_eco_size.tcl``, commits a75ae20 and 3837fc0), as
section 14 planned; rounds 1 and 2 are run 60's, taken as done with the
reason logged beside the stamps, since neither reads the new script or
its settings. The round extracts round 2's result again and, on those
wires, in one session (its log ``5_6_eco_choose.log``):

.. table:: Run 61, the third round's readings (its own extraction)

   ==============================================  ===========================
   Step                                            Reading
   ==============================================  ===========================
   before, port references measured on the wires   setup -44.8 ps, hold
                                                   +4.3 ps, 8 slew misses
   drivers of nets with a standard cell's pin      15 of 17 changed: 13 to the
   over 288 ps (90% of 320 ps) take the first      SLVT flavour of their own
   equivalent master, by area and then             size, 4 to a larger size;
   threshold, that brings the net under 288 ps     setup +2.0 ps, 1 slew miss
   the repeater whose input is still over          ``wire21699`` moved from
   320 ps, on a net across the bank row, moves     (425.30, 138.78) to
   into its channel's gap                          (416.93, 88.56) um, as a
                                                   BUFx12f (a BUFx16f does
                                                   not fit the gap's free
                                                   place)
   repair_timing with threshold swaps and          4 more threshold swaps;
   upsizing only                                   setup +11.8 ps, hold
                                                   +3.9 ps
   ==============================================  ===========================

The slice's numbers match sign-off's before the round: its extraction
read -44.8 ps, +4.3 ps of hold and the same 8 slew pins that sign-off
read on run 60. The failing path's BUFx2 ``wire22386`` became a BUFx3
in SLVT, which took its load's slew from 351.4 to 275.5 ps. The one
slew miss that no master could mend was ``wire21699``'s input, at the
far end of 143 um from its driver through the channel at x 417 to
425 um; in the gap the wire splits into about 102 and 117 um. Its two
nets, and those of the three resized cells, are timed on their old
wires until the finish extracts them again.

The resizer's ``replace_cell``, which the round's repairs use, took the
wires off every net of each cell that it touched (47 nets of cells that
had only changed threshold), so the round runs in two sessions: the
first writes its changes (``5_6_eco_changes.txt``: 16 threshold swaps,
3 resized cells and the moved buffer), the second makes them on round
2's database with odb's ``swapMaster``, which keeps the wires of a
threshold swap, since the kit's three flavours of a cell have the same
size and pins (checked for each pair). 7 nets were left to route.

That route did not stay small. Its first pass reported 1,572 violations
over the whole slice, and it stopped on DRT-1231 at a scan pin of a
net that it had not touched, each time at another one: in the first
attempt (``entry_q[51]/SE`` in bank 0's request queue) and in two tries
that routed the named nets again (``entry_q[8]/SE``, then, after a
second pass that still held 1,444 violations, ``entry_q[49]/SI``, both
in the ingress ports). A third such try was stopped by hand in its
second pass (1,505 violations at 60%), since at that rate of
convergence the route of a few nets would take longer than a route of
every net, and the last try (``ECO_REROUTE_ALL``) routes every net
again from its guides, as rounds 1 and 2 ended. The stopped logs are
kept as ``5_6_eco_DRT-1231_1.log`` to ``_3.log`` and
``5_6_eco_try3_stopped.log``.

That last try ended with 0 violations after 8 passes (28,365 after the
first), in 1 h 03 min of detailed routing on 14 threads (27.9 GB at
most), with 818,716 um of wire. Since every net was routed again, its
wires were timed again: the round's threshold pass (commit 3cc460f)
extracts the routed result once more and gives each driver of a net over
320 ps the lower-threshold flavour of its own size, by a swap that keeps
every wire. On run 61 it read setup +12.6 ps, hold +4.3 ps and 3 slew
misses, on one net whose three loads stood at 325.1 ps (``wire21377``'s,
timed at 305 ps on round 2's wires, where no equivalent master had
brought it under 288 ps, so the choice had left it as it was); the one
swap of ``wire21377`` to SLVT took them to 316.8 ps and left setup and
hold where they were. Sign-off's own extraction of the route before the
swap read the same three pins at 325.1 ps, and the swap on those
parasitics gave 317.3 ps, setup +12.6 ps and hold +4.3 ps (a timing run
on sign-off's SPEF, not kept in the repository). The finish then read
setup +13.90 ps and no slew miss.

``signoff run`` on run 61's finish, one run a level (the slice's base
run was started again once the two pending rows that it no longer
needed, ``dir_slice*:slack`` and ``dir_slice*:electrical``, were removed,
since a run reads the list when it starts):

.. table:: Run 61, sign-off of the slice

   ===================  ============================================  =============
   Check                Run 61                                        Run 60
   ===================  ============================================  =============
   verdict, dir_slice   SIGNOFF PASS (29 passed)                      SIGNOFF FAIL
   verdict, sparse      SIGNOFF PASS (30 passed; frozen 6 of 6 with   SIGNOFF FAIL
   revision             no change, levels on the ECO bank's PASS)
   setup at SS          +13.3 ps (a port path from                    -44.8 ps
                        ``link_ack1_flit[13]``)
   hold at FF           +4.6 ps                                       +4.2 ps
   slew                 no miss                                       8 at SS
   DRC (deck)           passes, 289 of 1,445 windows                  passes
   IR drop              VDD 1.25%, VSS 1.23%                          the same
   port-register skew   26.4 ps at SS; clock slew 26.9 ps             26.4 ps
   flat timing          setup +5.3 ps, hold +4.6 ps, both modes;      -44.8 ps
                        fails on 21,546 unconstrained endpoints in
                        shift mode
   ===================  ============================================  =============

The project's own SLVT share (top 1.2%), IR split (1.76% in all),
exceptions, bank cell and scan shift checks pass on run 61; the outline
check fails on the bank's utilization (its pending row) alone. The flat
timing check meets setup and hold but fails on endpoints that it finds
unconstrained in shift mode; its pending row says so.
