=====================================
Matara-DIR Run Table
=====================================

Every run that decided something is listed below, oldest first. Slack is at
the slow corner (SS, 0.63 V, 100 C) at 1111 ps with 5% OCV and 33 ps
uncertainty, hold at the fast corner with ideal clocks before the clock
tree. Overflow and DRC counts are given once a run reaches global and
detailed routing. Area is the standard-cell count and the utilization of the
core.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 12 9 10 9 9 8 27

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 1
     - dir_bank
     - placement
     - -75.4
     - -8,668
     - --
     - --
     - --
     - first netlist, 52% target
   * - 2
     - dir_bank
     - placement
     - -164.1
     - -10,759
     - --
     - --
     - --
     - port registers banded at their pin edges
   * - 3
     - dir_bank
     - placement
     - -65.0
     - -1,597
     - +1.0
     - --
     - --
     - 30,750 cells, 51.7%
   * - 4
     - dir_slice
     - placement
     - -302.8
     - -831,000
     - -11.8
     - --
     - --
     - 64,512 top cells
   * - 5
     - dir_bank
     - placement
     - +39.3
     - 0
     - +1.1
     - --
     - --
     - 25,877 cells, 52%, 0% SLVT
   * - 6
     - dir_slice
     - placement
     - +1.3
     - 0
     - -10.9
     - --
     - --
     - 49,552 top cells, 0% SLVT

   * - 7
     - dir_bank
     - placement
     - 0 or better
     - 0
     - --
     - --
     - --
     - clean checkout of commit 135f5c0, as CI runs it
   * - 9
     - dir_bank
     - placement
     - +68.2
     - 0
     - +0.9
     - --
     - --
     - 25,267 cells and 2,497 taps, 52.3%, commit 9042cbd
   * - 10
     - dir_bank
     - clock tree
     - +0.3
     - 0
     - +10.0
     - --
     - --
     - 5,430 hold buffers, 0.6% SLVT
   * - 11
     - dir_bank
     - global route
     - -28.0
     - -818
     - -8.6
     - 0
     - --
     - 37,330 instances, 56.8%
   * - 12
     - dir_bank
     - detailed route, GDS
     - -37.8
     - -1,415
     - -0.9
     - 0
     - 0
     - flow's own extraction, 88 minutes of routing
   * - 13
     - dir_bank
     - sign-off
     - -59.1
     - -3,955
     - -2.3
     - --
     - DRC pass
     - open on structure, slack, clocks and electrical; the rest pass
   * - 14
     - dir_slice
     - placement
     - -131.5
     - -263
     - --
     - --
     - --
     - repair before legalization, which failed (DPL-0036)
   * - 15
     - dir_slice
     - placement
     - -1,976
     - -434,000
     - --
     - --
     - --
     - both spines fenced, repair stopped
   * - 16
     - dir_slice
     - placement
     - -221.2
     - -504
     - --
     - --
     - --
     - 54,012 top instances with taps, both spines fenced, port registers at their pins
   * - 17
     - dir_slice
     - placement
     - +2.7
     - 0
     - --
     - --
     - --
     - 48,265 top cells and 5,666 taps, scan chain ends left free, repair on a legal placement
   * - 18
     - dir_slice
     - clock tree
     - +1.7
     - 0
     - -24.3
     - --
     - --
     - 7,290 hold buffers, banks hung on the tree by arrival
   * - 19
     - dir_slice
     - global route (stopped)
     - --
     - --
     - --
     - 4,780 gcells
     - --
     - south spine over capacity at mid-length
   * - 20
     - dir_slice
     - global route (stopped)
     - +0.1
     - 0
     - -196.2
     - 10,055 gcells
     - --
     - register files at the south spine's ends (variant ``ends``), overflow moved north
   * - 21
     - dir_slice
     - global route (trial)
     - --
     - --
     - --
     - 454 gcells
     - --
     - run 20's database, bank abstract open on M6, 25th extra iteration
   * - 22
     - dir_bank
     - global route (stopped)
     - --
     - --
     - --
     - 1,320 gcells
     - --
     - signals on M2 to M5 only, south band over capacity
   * - 23
     - dir_bank
     - global route
     - +1.7
     - 0
     - +4.7
     - 0
     - --
     - M6 above the macro row left to the top, leaf nets split, 3,641 hold buffers
   * - 24
     - dir_slice
     - global route (stopped)
     - +0.3
     - 0
     - +10.0
     - 625 gcells
     - --
     - register files at the ends, banks on taps, 2,140 hold buffers, M6 over the banks' north band
   * - 25
     - dir_bank
     - sign-off
     - -28.8
     - -566
     - -1.0
     - 0
     - 0
     - run 23 routed; netlist unreadable (net named like its buffer)
   * - 26
     - dir_slice
     - global route (trial)
     - -37.5
     - --
     - +10.0
     - 169 gcells
     - --
     - 30 um and 40 um spines, bank 202.3 x 96.1 um, 5,839 hold buffers
   * - 27
     - dir_bank
     - detailed route
     - +0.9
     - 0
     - +10.0
     - 0
     - 0
     - 202.34 x 96.12 um outline, leaf buffers moved up to 100 um, 4,889 hold buffers, 56% routed
   * - 28
     - dir_slice
     - detailed placement (failed)
     - +0.4
     - --
     - --
     - --
     - --
     - hard gap blockages before the tap cells: 2,142 end caps outside rows
   * - 29
     - dir_bank
     - ECO (trial)
     - +15.7
     - 0
     - +10.0
     - --
     - --
     - on run 23's routed bank, extracted parasitics; stopped in detailed route (DRT-1231)
   * - 30
     - dir_bank
     - ECO (flow)
     - +15.4
     - 0
     - +10.0
     - 0
     - 0
     - on run 27's routed bank, 454 nets routed again, 153 hold buffers
   * - 31
     - dir_bank
     - sign-off
     - -15.1
     - -15
     - +2.9
     - 0
     - 0
     - run 30; open: one setup endpoint and the unread test_mode; 56.2% routed
   * - 32
     - dir_slice
     - detailed placement (failed)
     - --
     - --
     - --
     - --
     - --
     - gap row pieces removed: the detailed placer stopped (vector range check)
   * - 33
     - dir_slice
     - detailed placement
     - +2.1
     - 0
     - --
     - --
     - --
     - 30 um and 40 um spines, gaps blocked between the rows' end caps, 48,812 top cells
   * - 34
     - dir_slice
     - clock tree (failed)
     - --
     - --
     - --
     - --
     - --
     - four long-wire repair buffers over the banks beyond the placer's reach (DPL-0036)
   * - 35
     - dir_slice
     - clock tree, global route (failed)
     - -38.1
     - --
     - +10.0
     - 0
     - --
     - long clock wires repaired after the tree with the slice's reach; 4,730 hold buffers; the global route's own legalization then left 11 long-wire buffers over the banks
   * - 36
     - dir_slice
     - global route (stopped)
     - +0.2
     - 0
     - -85.0
     - 0
     - --
     - tree built with the clock gates' subtree delays (+0.07 ps after the tree, against -38.1); hold repair stalled with 6 ns negative, banks hung 80 to 170 ps off
   * - 37
     - dir_slice
     - clock tree (stopped)
     - --
     - --
     - -154.5
     - --
     - --
     - taps and repair timed in the platform's clock wire model: 208 ns of negative hold slack before repair
   * - 38
     - dir_slice
     - clock tree (stopped)
     - --
     - --
     - -144.1
     - --
     - --
     - tree also built in the platform's model: 487 ns of negative hold slack before repair
   * - 39
     - dir_slice
     - detailed route
     - -0.2
     - -0.4
     - -28.5
     - 0
     - 0
     - clock nets on M4 and up, banks padded on their timed arrival; 4,726 + 214 hold buffers; one hold endpoint left (timing at global route)
   * - 40
     - dir_slice
     - ECO (stopped)
     - -4,012.3
     - --
     - -4,414.3
     - --
     - --
     - timed against the placed bank's abstract, which the stage runner had not named for the ECO
   * - 41
     - dir_slice
     - ECO (failed)
     - +5.2
     - 0
     - -25.4
     - --
     - --
     - on the routed bank's views: 1,534 hold buffers; detailed route stopped on DRT-1231 (a scan-enable pin)
   * - 42
     - dir_slice
     - ECO (failed)
     - +5.2
     - 0
     - -25.4
     - --
     - --
     - as run 41, with a site of padding beside each cell the ECO placed: DRT-1231 on the same pin (not kept)
   * - 43
     - dir_slice
     - ECO, finish
     - -94.5
     - -838.8
     - -28.9
     - --
     - 0
     - ECO on run 39 as run 41, then every net routed again from its guides (0 violations after 6 passes); 110 slew misses at the finish, on nets the ECO buffered without parasitics
   * - 44
     - dir_bank
     - sign-off
     - -15.1
     - --
     - +2.9
     - --
     - 0
     - run 31 repeated on run 30's database: OPEN (structure, slack), the same figures
   * - 45
     - dir_slice
     - sign-off
     - -94.5
     - --
     - -24.3
     - --
     - 0
     - first full sign-off of the slice, on run 43: DRC, routing, equivalence, RTL, gate-level simulation, power and 11 more pass; structure, crossings, macros, IR, LVS, slack, clocks, electrical and levels fail
   * - 46
     - dir_slice
     - placement
     - +3.8
     - 0
     - --
     - --
     - --
     - north spine and reset registers kept per bank (DR-39), grid halo 0.5 um; its placement served the clock trunk's trial, and the grid changed before its tree
   * - 47
     - dir_bank
     - ECO, two rounds, finish
     - +16.6
     - 0
     - +8.6
     - --
     - 0
     - run 27's routed bank through the ECO stage's two rounds: round 1 as run 30 (454 nets), round 2 -6.6 to +15.9 ps (3 cells resized, 15 hold buffers, 40 nets); 56% routed utilization; flow's figures
   * - 47b
     - dir_bank
     - sign-off
     - +9.6
     - 0
     - +5.0
     - --
     - 0
     - SIGNOFF PASS in every mode and corner (run 47a failed only on the pending row that no longer had a miss); figures recorded
   * - 48
     - dir_slice
     - placement
     - +4.4
     - 0
     - --
     - --
     - --
     - run 46's netlist on the new grid (M7 straps centred on every bank, 10.617 um pitch)
   * - 49
     - dir_slice
     - global route
     - -1.7
     - -4.3
     - +10.0
     - 0
     - --
     - run 48 with the drawn clock trunk and the run 47 bank's views: banks within 4.6 ps of target at SS and 8.7 ps at FF, port registers 22.6 ps from their mean, 1,162 hold buffers
   * - 50
     - dir_bank
     - detailed route
     - -26.6
     - --
     - +0.5
     - 0
     - 0
     - run 27's placement with the balanced clock tree: 875 hold buffers (5,307 in run 27), 55% utilization, worst clock slew 29.8 ps at TT on the routed wires; setup and hold as the ECO stage read them before its repairs; its ECO, finish and sign-off not yet run
   * - 47e
     - dir_bank
     - sparse-victim ECO, sign-off
     - +9.5
     - --
     - +4.9
     - 0
     - 0
     - the ECO of run 47's closed bank (make bank-sparse): 274 cells added, none moved; SIGNOFF PASS on signoff/dir_bank_eco.toml, recorded; no endpoint behind the 122 tapped nets negative
   * - 51
     - dir_slice
     - detailed route, stopped
     - --
     - --
     - --
     - 0
     - 83
     - run 49's tree and global route; passes 29,458 / 5,037 / 4,009 / 339 / 131 / 116 / 107 / 95 / 83 / 83 / 83, every one left on the trunk's double-width nets (rect-only M2 to M5, M4 spacing to VSS); stopped in the stubborn-tile passes
   * - 54
     - dir_slice
     - global route, stopped
     - -72.4
     - -879
     - -98.4
     - 0
     - --
     - run 48's placement, trunk on the default rule: the tree 100 ps later on the placement estimate and unbalanced on the global route; stopped in its hold repair
   * - 56
     - dir_slice
     - detailed route
     - -70.9
     - --
     - -6.7
     - 0
     - 0
     - run 48's placement, the trunk's rule narrowed below M6 for the detailed route: tree and global route as run 49 (+0.16 ps after the global route's repair), 0 violations after 8 passes in 61 min on 14 threads; setup and hold as the ECO stage read them on the extracted wires before its repairs (+6.4 ps and +5.1 ps after them)
   * - 57
     - dir_slice
     - ECO stage, second round
     - -15.0
     - --
     - +3.5
     - 0
     - 0
     - run 56's routed slice after the ECO's first round (every net routed again, 0 violations after 8 passes); setup and hold as the second round read them before its repairs (+2.9 ps and +5.0 ps after them, 20 slew misses on unrouted nets); its route, the finish and sign-off not ended at this writing
   * - 58
     - dir_slice
     - sign-off (``make signoff``, commit be1f642)
     - -17.1
     - -37
     - +4.0
     - 0
     - 6
     - run 57 resumed: round 2's route stopped on DRT-1231 and routed every net again (0 violations after 8 passes, 60 min on 14 threads); SIGNOFF FAIL on slew (22 misses, worst 698.6 ps), setup (a port path), the bank's abstract, 6 M6.W.3 deck markers on the trunk and four stale pending rows; IR 1.25%, port-register skew 25.0 ps, LVS clean; bank and bank ECO SIGNOFF PASS in the same run (``slice_clock_trunk.rst`` section 10)
   * - 59
     - dir_slice
     - fix stage, before its route
     - +3.8
     - --
     - +5.0
     - --
     - --
     - run 58's ECO result through ``slice_fix.tcl``: -18.5 ps and 22 slew misses with the SDC read on the routed wires; 21 channel buffers, repair_design and setup repair leave 2 slew misses on unrouted nets, 55 cells added, 37 resized; its route stopped on DRT-1231 and routed every net again (0 violations after 9 passes, 1 h 32 min on 14 threads); the finish's report then read setup -163.6 ps (TNS -1,269 ps), 5 hold and 29 slew misses, cause not yet found (the trunk's narrowed M6 is the first suspect); not signed off (``slice_clock_trunk.rst`` section 11)
   * - 60
     - dir_bank
     - finish and views (rebuilt)
     - +16.6
     - 0
     - --
     - 0
     - 0
     - every stage again from an empty build folder on commit 37160a5, 9 threads: the ECO rounds read run 47's figures (454 and 40 nets, round 2 from -6.6 to +15.9 ps) and the finish +16.64 ps; ``signoff run`` on it and on its sparse-victim revision (rebuilt with run 47e's figures): SIGNOFF PASS, +9.6/+5.0 ps and +9.5/+4.9 ps (``bank_closure.rst`` section 4)
   * - 60
     - dir_slice
     - global route (rebuilt)
     - +0.2
     - --
     - +9.1
     - 0
     - --
     - commit 5ae258e, the trunk's M6 and M7 at three times the minimum width from the tree on: tree as run 49 (bank pins 456.3 to 457.3 ps, 1,161 hold buffers), global route as run 56 (14.23%, -173.3 ps before its repair, one hold buffer); a first tree with M2 to M5 at their own width came out as run 54's and was stopped (``slice_clock_trunk.rst`` section 12)
   * - 60
     - dir_slice
     - detailed route (rebuilt)
     - --
     - --
     - --
     - 0
     - 0
     - the global route above with the trunk drawn at three times the minimum on M6 and M7: 0 violations after 9 passes in 1 h 50 min on 9 threads, 26.1 GB, 815,526 um of wire; its ECO stage, finish and sign-off not yet run (``slice_clock_trunk.rst`` section 12)
   * - 60
     - dir_slice
     - ECO stage (rebuilt)
     - +11.0
     - --
     - +5.1
     - --
     - 0
     - commit aa2f662, 14 threads: round 1 from -55.9 ps and 72 slew misses on its routed parasitics, the unused bank library removed, 28 channel buffers, 64 repair_design buffers, 48 hold buffers, every net routed again (0 violations after 8 passes, 1 h 17 min); round 2 from -92.6 ps and 20 slew misses to +11.0 ps with its new nets unparasitic (18 buffers, 26 resized, 6 hold buffers), its route stopped on DRT-1231 and routed every net again (0 violations after 8 passes, 1 h 34 min, 31.1 GB, 818,701 um) (``slice_clock_trunk.rst`` section 13)
   * - 60
     - dir_slice
     - finish and sign-off (rebuilt)
     - -44.8
     - -45
     - +4.2
     - 0
     - 0
     - ``signoff run`` on the finish: SIGNOFF FAIL on setup (one path from the north 2 registers' tap to the north 1 registers', through a BUFx2 that round 2 inserted) and 8 slew misses at SS (worst 351.4 ps), and on two pending rows under which nothing failed any more (drc, macros); DRC with no M6.W.3 marker, macros, LVS, IR 1.25%, port-register skew 26.4 ps and hold pass; flat timing -44.8 ps at SS, hold +4.7 ps; bank and bank ECO SIGNOFF PASS again on the same build (``slice_clock_trunk.rst`` section 14)
   * - 61
     - dir_slice
     - ECO stage, third round
     - +12.6
     - --
     - +4.3
     - --
     - 0
     - run 60's rounds 1 and 2, then a third round that makes no net (commits a75ae20, 3837fc0, 3cc460f; 14 threads): on round 2's extraction -44.8 ps and 8 slew misses, as sign-off read them; 20 threshold swaps, 3 resized cells and one repeater moved into a channel's gap took it to +11.8 ps and 1 slew miss (on the moved buffer's old wire); its route of 7 nets met 1,572 violations over the slice and stopped on DRT-1231 at three other untouched scan pins in three tries, so every net was routed again (0 violations after 8 passes, 1 h 03 min, 818,716 um); a threshold pass on that route's extraction swapped one driver to SLVT for 3 pins at 325.1 ps (``slice_clock_trunk.rst`` section 15)
   * - 61
     - dir_slice
     - finish and sign-off
     - +13.3
     - 0
     - +4.6
     - 0
     - 0
     - ``signoff run`` on the finish (+13.90 ps, no slew miss): SIGNOFF PASS, setup +13.3 ps at SS (a port path from ``link_ack1_flit[13]``), hold +4.6 ps at FF, DRC, LVS, macros, IR 1.25%, port-register skew 26.4 ps and clock slew 26.9 ps; the sparse-victim slice on the same layout also SIGNOFF PASS (frozen with no change, levels on the ECO bank's PASS); flat timing meets setup (+5.3 ps) and hold (+4.6 ps) in both modes and fails on 21,546 endpoints unconstrained in shift mode (``slice_clock_trunk.rst`` section 15)
   * - 62
     - dir_bank
     - placement
     - +30.1
     - 0
     - --
     - --
     - --
     - commit a295700's RTL (DR-61 to DR-63 mended), every level from synthesis on this machine's OpenROAD build, 8 threads: 29,091 cells, 52%; the floorplan first stopped on MPL-0041, place_macro truncating a pair's location 1 nm into its neighbour (``mended_rtl.rst`` section 1)
   * - 62
     - dir_bank
     - global route at 0.25
     - -24.3
     - --
     - -11.4
     - 0
     - --
     - the stage's own repair; 1,854 hold buffers from the tree; 137 nets detoured more than 50 um around a congested gcell column, -475.3 ps (TNS -108 ns) before repair (``mended_rtl.rst`` section 2)
   * - 62
     - dir_bank
     - detailed route and ECO round 1 (stopped)
     - -167.6
     - -69,455
     - -17.2
     - --
     - 0
     - 0 violations after 1 h 28 min on 8 threads, 380,532 um; the first ECO round read the routed wires at -167.6 ps over 1,692 endpoints through the detoured nets, and its route stopped on DRT-1231; stopped for the global route below
   * - 62
     - dir_bank
     - global route at 0.10
     - +1.1
     - 0
     - +10.0
     - 0
     - --
     - the same tree, layer adjustment 0.10 (``bank_grt_adjust.tcl``): 45 nets detoured more than 50 um, -73.5 ps before repair, 53 setup endpoints repaired, 217 hold buffers, 34,195 cells, 55% (``mended_rtl.rst`` section 2)
   * - 62
     - dir_slice
     - placement
     - +2.4
     - 0
     - --
     - --
     - --
     - against the placed bank's abstract, 6 threads: 56,146 cells, 63%, ideal clocks
   * - 62
     - dir_bank
     - detailed route
     - -41.3
     - --
     - -1.9
     - --
     - 0
     - the global route at 0.10, 12 threads: 0 violations after nine iterations (two of them on one thread at 20), 1 h 41 min, 363,925 um; slack as the ECO stage's first round read the routed wires, with 29 slew misses (``mended_rtl.rst`` section 3)
   * - 62
     - dir_bank
     - ECO stage, round 1 (stopped)
     - +15.5
     - --
     - +10.0
     - --
     - --
     - figures after the round's repairs with the new nets unrouted: 590 nets to route again; the route stopped on DRT-1231 at an untouched scan enable, and the fallback that routes every net again was stopped at its start (``mended_rtl.rst`` section 3)
   * - 62
     - dir_bank
     - ECO stage and finish
     - +16.3
     - 0
     - +7.8
     - --
     - 0
     - commit 4ce587a, 12 threads: round 1 run again after DRT-1231 with the named pins' nets routed anew, twice; the second try reached 0 violations after seven passes (1 h 43 min); figures as round 2 read round 1's extracted wires, no slew miss; round 2 added hold buffers on 14 nets (0 violations after five passes); the finish read +16.25 ps (``mended_rtl.rst`` section 3)
   * - 62
     - dir_bank
     - sign-off
     - +7.8
     - 0
     - +6.6
     - --
     - 0
     - ``make signoff-dir_bank``: SIGNOFF FAIL, 27 checks passed (DRC, LVS, IR, power 50.5 mW among them); goals failed on the die, 19,621 um2 against at most 19,450 (the outline sized from the mended RTL's 4% more cells), and record on the synthesized cells (25,186 against 24,177 recorded) (``mended_rtl.rst`` section 4)
   * - 62
     - dir_slice
     - global route
     - -13.0
     - -26
     - +10.0
     - 0
     - --
     - on run 62's bank views, 10 threads, layer adjustment 0.10 (commit 870872f): 904 hold buffers from the tree (+0.19 ps after it), 911,604 um of wire, 655 slew misses repaired, -132.0 ps (TNS -127 ns) before the setup repair, 195 hold buffers; in the outline of 844.13 x 168.75 um that the frozen limit rejects, so not routed (``mended_rtl.rst`` section 5)
   * - 63
     - dir_bank
     - global placement (stopped)
     - --
     - --
     - --
     - --
     - --
     - the frozen core of 200.18 x 93.96 um (commit 0ba288c), 12 threads: GPL-0307, divergence in the routability passes after 18.6% inflation; also at a step bound of 1.03, and at 1.01 overflow 0.2 at twice the wire length after 8,470 iterations (stopped); the passes had started on the overflow averaged over the core and its three fences, with the core's cells not yet spread (``mended_rtl.rst`` section 6)
   * - 64
     - dir_bank
     - global route (trial A)
     - +5.3
     - 0
     - +9.9
     - 0
     - --
     - run 63's floorplan, placement thresholds carried to the average over the regions (commit 593a480), 4 and 6 threads: 10.9% inflation, 4,154 hold buffers from the tree, 387,835 um, 55.2% (``mended_rtl.rst`` section 7)
   * - 64
     - dir_bank
     - clock tree (trial B)
     - +0.3
     - --
     - --
     - --
     - --
     - routability passes off: 5,516 hold buffers from the tree; stopped by hand in the global route's hold repair once A was taken (``mended_rtl.rst`` section 7)
   * - 65
     - dir_bank
     - detailed route
     - --
     - --
     - --
     - 0
     - 0
     - the frozen core, commit 593a480, 12 threads: placement, tree and global route as run 64's trial A; 0 violations after seven passes, 1 h 13 min, 330,482 um (``mended_rtl.rst`` section 8)
   * - 65
     - dir_bank
     - ECO stage and finish
     - +16.16
     - 0
     - +6.67
     - --
     - 0
     - round 1 from -35.5 ps on the routed wires, 146 hold buffers, 308 nets, two tries stopped on DRT-1231 at busy-table pins and the third clean after five passes; round 2 from +16.6 ps and +8.6 ps, 7 hold buffers, 14 nets, clean after seven passes; 33,877 cells, 55.3%, die 19,448.7 um2; not yet signed off (``mended_rtl.rst`` section 8)
   * - 65
     - dir_slice
     - placement
     - +1.5
     - 0
     - --
     - --
     - --
     - against run 65's placed bank abstract, 3 threads: the outline of release 1.0 (141,555 um2), 56,134 cells, ideal clocks (``mended_rtl.rst`` section 8)
   * - 66
     - dir_bank
     - sign-off
     - +7.4
     - 0
     - +5.6
     - --
     - 0
     - ``signoff run`` on run 65's bank, 3 threads: SIGNOFF FAIL on the record check alone (cell area 4,707.4 um2, synthesized cells 25,186 and wire 330,740 um against release 1.0's recorded 4,881, 24,177 and 365,790); goals (die 19,449 um2), DRC, LVS, IR drop 0.56%, clock slew 35.5 ps, port-register skew 27.9 ps and every other check pass (``mended_rtl.rst`` section 9)
   * - 66
     - dir_slice
     - clock tree and global route
     - +1.8
     - 0
     - +10.0
     - 0
     - --
     - run 65's placement against run 65's routed bank views, 11 threads: tree in 11 min (+0.2 ps, hold +1.4 ps); global route in 40 min, no overflow after its extra iterations, 911,699 um, 63%, its repair from -30.3 ps, 43 hold buffers (``mended_rtl.rst`` section 9)
   * - 66
     - dir_slice
     - detailed route
     - -70.4
     - -2,378
     - -9.4
     - --
     - 0
     - 0 violations after nine passes, 2 h 48 min on 11 threads (the sparse-victim bank on 4 beside it), peak 26.5 GB, 803,970 um; slack as the ECO stage's first round reads it on the extracted wires, 58 slew misses; round 1's repairs (26 channel buffers among them) reached +0.1 ps and hold +5.1 ps with 6 slew misses before their route, which was stopped in its first pass (``mended_rtl.rst`` section 9)
   * - 66
     - dir_bank (sparse)
     - ECO, its rounds and finish
     - +17.3
     - 0
     - +6.5
     - --
     - 0
     - the sparse-victim ECO on run 65's closed bank, 4 threads: 132 cells added, none moved, proved, routed clean in 1 h 36 min; round 1 from -18.8 ps (27 nets, one of them a net whose wire hold repair removed) clean after seven passes in 1 h 43 min, round 2 (7 nets) clean after five in 1 h 9 min; 55% (``mended_rtl.rst`` sections 9 and 10)
   * - 66
     - dir_bank (sparse)
     - sign-off
     - +8.3
     - 0
     - +5.7
     - --
     - 0
     - ``signoff run`` on that bank, 4 threads, 26 min: SIGNOFF FAIL on the record check alone (cell area 4,721.5 um2, 139 ECO cells, 25,302 synthesized cells and 335,630 um of wire against release 1.0's 4,904.9, 274, 24,476 and 371,460); goals (die 19,449 um2, 139 of at most 400 cells), frozen, IR drop 0.56%, clock slew 35.5 ps, port-register skew 27.5 ps, DRC, LVS and every other check pass (``mended_rtl.rst`` section 10)
   * - 66
     - dir_slice
     - ECO rounds 1 and 2
     - +10.1
     - --
     - +5.0
     - --
     - --
     - round 1 routed every net again from its guides: clean after nine passes in 2 h 41 min on 11 threads, peak 28.6 GB; round 2 read it at -54.6 ps, hold -6.4 ps and 28 slew misses, and its repairs (291 nets, figures with the new nets unrouted) reached +10.1 ps and hold +5.0 ps with 2 slew misses; its route stopped once on DRT-1231 at a scan enable and was stopped by hand in its second try (``mended_rtl.rst`` section 10)
   * - 67
     - dir_bank
     - synthesis to views
     - +16.16
     - 0
     - +6.67
     - 0
     - 0
     - the same commit's flow again from an empty build folder, 12 threads: every step as run 65 (4,154 and 135 hold buffers, route passes 13,468 to 0, 330,482 um and 380,285 vias, ECO round 1 clean at its third try, round 2 clean); 2 h 18 min from synthesis to views, detailed route 39 min (``mended_rtl.rst`` section 11)
   * - 67
     - dir_slice
     - placement to detailed route
     - --
     - --
     - --
     - 0
     - 0
     - placement on 3 threads as run 65's (+1.51 ps); tree, global route and detailed route on 11 threads as run 66's (+0.21 ps and hold +1.42 ps after the tree, 911,699 um, 43 hold buffers; 0 violations after the same nine passes, 803,970 um, 665,669 vias); route 1 h 29 min at a peak of 25.9 GB; the ECO stage stopped by hand in its first round's route (``mended_rtl.rst`` section 11)
   * - 67
     - dir_bank (sparse)
     - ECO, its rounds and finish
     - +17.29
     - 0
     - +6.49
     - --
     - 0
     - on run 67's bank, 4 threads: 132 cells added and none moved, routed clean after five passes (1,558, 507, 469, 14, 0); rounds 1 (27 nets) and 2 (7 nets) as run 66's, clean after seven and five passes; 2 h 54 min from the ECO to its views (``mended_rtl.rst`` section 11)

Runs 1 to 4 read the RTL of 22:53 on the first day, before the throughput
and deadlock changes. Runs 5 and 6 read the RTL of commit 98a111f, and runs
9 to 45 that of commit 9042cbd, and runs 46, 48 and 49 that of commit 20c84c3 (review
finding DR-39), and runs 62 to 66 that of commit a295700 (DR-61 to DR-63). From run 10 on, hold is judged on the
built clock tree. Hold
before the clock tree is judged with ideal clocks and is only a guide.
The records below explain the runs that decided something.

- ``bank_placement.rst``: runs 1 to 3 and 5, the bank's worst paths and
  what moved them.
- ``slice_placement.rst``: runs 4 and 6, the spine paths.
- ``throughput.rst``: the testbench runs that took the sustained rate from
  1,921 to 2,000 lookups per 1000 cycles.
- ``bank_clock_tree.rst``: runs 10 to 13, the bank's clock tree, routing,
  GDS and first sign-off.
- ``slice_placement.rst`` also holds runs 14 to 17, with the request side
  restructured, both spines fenced, and the legalizer's displacement read.
- ``slice_clock_tree.rst``: runs 18 to 20, the slice's clock tree with the
  banks hung by arrival, and its first global routes.
- ``slice_routing.rst``: runs 21 to 26, the top's east-west capacity, M6
  shared between the banks and the top, the bank's clock tree rework and
  second sign-off, and the trial of taller spines; runs 27 on, the taller
  outline in the flow, the gaps closed to cells and the ECO stage.
- ``bank_closure.rst``: runs 47 and 47b, the ECO stage's second round and
  the bank's sign-off.
- ``bank_clock_balance.rst``, ``slice_clock_trunk.rst`` and
  ``slice_ir.rst``: the trials behind the balanced bank tree, the slice's
  drawn clock trunk and the slice's grid, and runs 49 and 50.
- ``mended_rtl.rst``: run 62, both levels again on the mended RTL, the
  bank's macro placement and its global route's layer capacity; runs 63
  and 64, the bank's global placement in the frozen core; run 65, the
  bank laid out in it; run 66, the bank's sign-off and the slice's tree
  and routes; run 67, the layout again from an empty build folder.
