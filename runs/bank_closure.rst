=====================================
Bank Closure
=====================================

Runs 30 and 31 had left the bank with one setup miss at sign-off, on the
routed database of run 27. Run 47 took that database through a second ECO
round and the finish again, and run 47b is the first full sign-off of the
bank that ends SIGNOFF PASS.

1. The write-queue clock gate's enable
======================================

Sign-off read -15.1 ps at SS (run 31) from ``u_select.b3_recall_busy`` to
the enable of a write-queue clock gate, 164 ps of it in the NOR2x2 that
drives the enable. A gate's enable has less time than a register's data,
since the gate sits early on its branch. The ECO stage had read the same
path at +15.4 ps before it routed its changed nets again, and the flow's
own extraction of the final database read -6.6 ps: the new wires of the
454 changed nets, among them the enable's driver, were longer than the
repairs had assumed. The repairs time the nets that they create or move
without parasitics (a wire load with no wire, EST-0027), so no setting of
the first round can see them.

The ECO stage now runs a second round on its own result
(``eco_route.tcl``): the first round's database is extracted in a session
of its own, repaired on those parasitics, and only the nets whose cells
changed are routed again. On run 47 the second round resized three cells
(one up, two to a faster threshold voltage), and sign-off
reads the enable at +29.6 ps (``u_wq.g_way[5].g_entry[1]``)::

    ECO round 1 before, routed parasitics: setup -24.2 ps, hold -3.1 ps, 11 slew and 0 capacitance misses
    ECO round 1 after repairs, new nets unrouted: setup 15.4 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
    ECO round 1: 454 nets to route again
    ECO round 2 before, routed parasitics: setup -6.6 ps, hold 9.3 ps, 0 slew and 0 capacitance misses
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO round 2: 40 nets to route again

The bank's figures through the two rounds are listed below.

.. table:: Bank setup and hold through the ECO rounds (run 47)

   ============================  ==========  ==========  ======================
   Point                         Setup (SS)  Hold        Note
   ============================  ==========  ==========  ======================
   Detailed route (run 27)       -24.2 ps    -3.1 ps     ECO's extraction
   Round 1, after repairs        +15.4 ps    +10.0 ps    changed nets unrouted
   Round 1, routed               -6.6 ps     +9.3 ps     extracted again
   Round 2, after repairs        +15.9 ps    +10.0 ps    changed nets unrouted
   Finish (flow's report)        +16.6 ps    --          flow's extraction
   Sign-off (run 31, one round)  -15.1 ps    +2.9 ps     1 endpoint
   Sign-off (run 47b)            +9.6 ps     +5.0 ps     every mode and corner
   ============================  ==========  ==========  ======================

Each round's detailed route went over the whole bank although it routed
few nets: 1 h 26 min for the first (454 nets, violations 1,892, 743, 722,
1, 0) and 1 h 5 min for the second (40 nets, 433, 300, 299, 6, 0), on 4
threads. The slice's first round routes every net again (its ECO record
says why), and its second round routes only the changed nets.

A RTL change was not needed. The enable could also have been built from
registered terms, at the cost of one cycle in the write queue's load and a
change to its forwarding, and that was not taken.

2. Sign-off, run 47b
====================

``signoff run signoff/dir_bank.toml --record`` on run 47's database passes
every check: DRC, LVS, equivalence, RTL, gate-level simulation, the bench,
coverage, mutants, crossings, power (50.5 mW), IR drop, parasitics,
slack, clocks, electrical, placement, routing, the grid, structure, the
SDC checks, exceptions and the die-area goal (19,449 um2 against 19,450).
The first run on it (run 47a) failed only on the pending list, whose
``dir_bank:slack`` row no longer had a miss under it; the row is removed.
``runs/signoff.csv`` holds run 47b's figures.

Still open for the bank: its utilization after routing is 56% against the
52% target, from the hold buffers of the clock tree and global route
(section 3), and the victim selector's margin (section 4).

3. Build stamps of the released bank
====================================

``flow_stage.py`` runs a stage again when the content of its inputs
changes. Three changes since runs 27 and 47 do not alter their results,
and the base bank's stamps from the clock tree stage on were written again
for the results as they stand (``flow_stage.py --restamp``, which logs the
reason beside the stamps) instead of running the stages again:

- ``clock_tree_post.tcl`` gained the ``CLOCK_BALANCE_TCL`` hook, which
  does nothing where the setting is unset, as for the base;
- the setting itself moved from ``config.mk`` to the make line of the
  balanced variant (``make bank-balanced``);
- ``eco_route.tcl`` gained ``ECO_REROUTE_ALL``, which is off unless a
  round stops on DRT-1231; run 47's rounds did not.

The same holds for the sparse-victim revision made on run 47
(``runs/bank_sparse_eco.rst``), whose script changed since only in
comments. A rebuild of the base bank from its route on the committed
scripts, compared with run 47's GDS, has not been run; that the stamps
were written without it is listed here for that reason.

4. Run 60, the bank rebuilt from the committed files
====================================================

The build folder of the earlier runs was lost with the machine that held
it, and run 60 built the bank again from an empty build folder on commit
37160a5, from synthesis to its views, on 9 threads (run 47's ECO rounds
ran on 4). The stages took 7 minutes to the abstract and 1 h 54 min from
the clock tree to the views. The ECO stage, whose script had gained the
``ECO_REPAIR_TCL`` hook (unset for the bank) since run 47, read the same
figures as run 47 at every step::

    ECO round 1 before, routed parasitics: setup -24.2 ps, hold -3.1 ps, 11 slew and 0 capacitance misses
    ECO round 1 after repairs, new nets unrouted: setup 15.4 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
    ECO round 1: 454 nets to route again
    ECO round 2 before, routed parasitics: setup -6.6 ps, hold 9.3 ps, 0 slew and 0 capacitance misses
    ECO round 2 after repairs, new nets unrouted: setup 15.9 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
    ECO round 2: 40 nets to route again

and the finish's report read +16.64 ps, as run 47's did (table of
section 1). The committed scripts therefore give run 47's bank, at a
thread count other than run 47's; the comparison is of these figures, as
run 47's GDS was lost with the machine, so the GDS itself has not been
compared. The stamps that section 3 lists as written without a rerun do
not apply to run 60, whose every stage ran.

The sparse-victim revision (``make bank-sparse``) was built again on run
60's bank, on 6 threads in 2 h 10 min: its ECO script added 131 cells
and moved none before the rounds, and the rounds read run 47e's figures
(``runs/bank_sparse_eco.rst`` section 2: round 1 from -49.2 to +15.9 ps
with 323 nets to route again, round 2 at +15.0 ps with none); its
finish's report read +15.48 ps.

``signoff run`` on run 60's databases then gave ``SIGNOFF PASS
dir_bank: 29 passed`` (setup +9.6 ps, hold +5.0 ps, 11 min on 5 threads)
and ``SIGNOFF PASS dir_bank_eco: 30 passed`` (setup +9.5 ps, hold
+4.9 ps, ``eco_cells`` 274), the figures of run 58's ``make signoff``.
These were single sign-off runs, not a ``make signoff``, so
``runs/signoff.csv`` still holds run 58's figures.
