=====================================
Matara-DIR Design Review
=====================================

The architecture plan was reviewed against the customer's requirements by
readers who had no part in it, and who worked concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the
specification, and the testbench run, model or flow run that covers it.
Findings DR-17 onward came up while the specification, the protocol models
and the RTL were written, and were reviewed the same way. Findings DR-32 to
DR-37 came from a second review of the plan, read against the requirements,
and were each then run on the design as it stood. DR-38 came from the
first global route of the slice, and DR-39 from the first flat timing of
the routed slice. DR-40 to DR-44 came from the first full sign-off of both
levels. DR-45 to DR-60 came from a review of the sparse-victim change,
made before its patch was written by a reader who had only the
specification's section 17 and the ECO's plan, and who worked concrete
cases through them. DR-61 to DR-63 are faults of the RTL that were found
at the slice's ports after release 1.0 and mended in its RTL.

1. Findings
===========

The findings are listed below. Bench runs are named by their plusargs in
the testbench's run list.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An upgrade reaches B4 and must mark its way busy with a tracker
       number, but trackers were allocated at dispatch, two cycles later.
       With every tracker busy, or two banks at B4 in one cycle, the busy
       entry names no tracker or one tracker twice.
     - high
     - Each bank holds a stock of two tracker numbers granted ahead of use.
       B4 stamps the first, and B0 holds lookups while the stock is empty.
     - ``test=trackers``, pipeline model
   * - DR-2
     - A read and a write for every lookup fill every cycle of a bank at
       0.5 lookups a cycle, so busy marks, completions and recalls push a
       bank past one access a cycle.
     - high
     - Busy state in a flop table, completions install recalled entries,
       nru-only updates only into an empty write queue, the access budget
       tabled by request type, and a stated workload mix.
     - ``test=workload`` (at least 2000 lookups per 1000 cycles),
       ``test=throughput_random``
   * - DR-3
     - A group's population is 0 and a shared entry's vector names only
       that group. An ``RD_X`` expects 0 acks, none arrive, and the zero
       test never runs.
     - high
     - A zero count completes the tracker at activation with no snoop, and
       groups of population 0 are left out of the snoop.
     - ``test=directed``, message model
   * - DR-4
     - An exclusive entry with two present lines is snooped at its owner
       alone, two acks come back, but the count expected eight.
     - high
     - An exclusive snoop expects one ack per line from its owner, and the
       snoop flit carries the owner's number.
     - ``test=directed``, message model
   * - DR-5
     - A population is lowered under an active tracker, the agent goes
       offline, and the tracker waits forever. Raised instead, a spare ack
       reaches the tracker's next transaction.
     - high
     - Counts are latched at activation, a population write is answered
       only once every tracker active at the write has completed, and acks
       carry the tracker generation.
     - ``test=config``
   * - DR-6
     - A tracker is freed when its last ack arrives, before its final entry
       is written. A lookup reads the old busy entry and reaches dispatch
       after the tracker's generation has moved on, and waits forever.
     - high
     - The completion enters B0 under the set interlock and clears the busy
       entry at B4, and the tracker is freed when that result reaches
       dispatch.
     - ``test=contention``, pipeline model
   * - DR-7
     - The slice resets while the ring stop holds two of four credits,
       returns four more, and the ring stop overruns the buffer.
     - medium
     - The port logic facing the slice is reset by the slice's ``rst_n``,
       and flits in flight are dropped at both ends.
     - ``test=reset``
   * - DR-8
     - A double-bit error in a busy or shared entry makes it look invalid,
       so a miss refills it without a recall.
     - medium
     - Uncorrectable words are poisoned, never hit, filled or chosen, a miss
       in their set gets ``MCHECK``, and only ``BANK_CLEAR`` removes them.
     - ``test=errors``
   * - DR-9
     - Region, requester and final entry make 73 bits of tracker payload
       before the transaction number.
     - high
     - The final entry lives in tracker flops, and the payload word holds
       region, way, requester and transaction number.
     - interface bit maps, synthesis of the top
   * - DR-10
     - The first floorplan did not fit its outline, and a top column
       between banks broke the 12 um channel limit.
     - high
     - About 718 x 142 um, banks in a row with 10 um gaps, the top in a
       north and a south spine.
     - floorplan check in CI
   * - DR-11
     - Two agents miss on one new region in a full set, and each recalls a
       victim, so a live region is recalled for nothing.
     - medium
     - A recall in progress is flagged in the busy table, and a miss in
       that set waits on it.
     - ``test=directed``, message model
   * - DR-12
     - A waiter replays after a newer request has taken the way, goes back
       to the tail, and starves under contention.
     - medium
     - A freed tracker with waiters leaves its entry reserved for the
       oldest waiter, and replays go ahead of new lookups.
     - ``test=contention`` (bounded-wait check)
   * - DR-13
     - Same-set lookups waited until the older left B4, so line-sequential
       streams ran at one lookup in four cycles per bank.
     - medium
     - Forwarding from B4 into B3 and from the write queue into B2, with B0
       holding only against the operation issued the cycle before.
     - ``test=sequential``, pipeline model
   * - DR-14
     - Every way of a set is busy, or ``WAY_EN`` is written 0, and a miss
       has no victim and no tracker to wait on.
     - medium
     - Such a miss waits on the tracker of the lowest busy enabled way, and
       a ``WAY_EN`` write of 0 is refused.
     - ``test=directed``
   * - DR-15
     - The expected-count sum took 913 ps in LVT, and the spine wire to
       bank 0 adds 160 ps.
     - low
     - The count is computed over two cycles from a registered copy of the
       result.
     - placed timing of the top at the slow corner
   * - DR-16
     - Consecutive regions shared their bank bits, so 256 of them landed in
       one bank.
     - low
     - Set index ``R[9:2]``, bank ``R[1:0]`` XOR the fold of the tag,
       since changed by DR-37.
     - ``test=sequential``
   * - DR-17
     - The stock holds one tracker number, and two snooping lookups of
       different sets issue in consecutive cycles. The second reaches B4
       with an empty stock and has no tracker to stamp.
     - high
     - Such a lookup returns ``RETRY``, writes nothing and is replayed.
     - ``test=trackers``, pipeline model
   * - DR-18
     - The conflict-queue word needs opcode, agent, transaction, line
       address and the awaited tracker and generation, 73 bits, in a
       64-bit register file.
     - medium
     - The transaction number is 16 bits, and each entry's awaited tracker
       and generation are kept in flops beside the register file.
     - interface bit maps, ``test=contention``
   * - DR-19
     - The plan holds a same-set lookup while the older one is in the SRAM
       or B2 stage, which allows one same-set lookup in three cycles, but
       states one in two.
     - low
     - B0 holds only against the operation issued the cycle before. The one
       issued two cycles before is forwarded from the B4 register.
     - ``test=sequential``, pipeline model
   * - DR-20
     - A waiter queued on the lowest busy way (DR-14) replays after that
       tracker completes but chooses another victim, so the reservation
       left for it is never claimed and the way stays busy for good.
     - medium
     - A replay clears the reservation of its awaited tracker in its set,
       whatever its outcome.
     - ``test=contention``, message model
   * - DR-21
     - An exclusive owner's group has population 0. The snoop to the owner
       expects acks that an offline agent never sends.
     - medium
     - An exclusive snoop expects acks only when the owner is live within
       its group's population, and completes at activation otherwise.
     - ``test=directed``
   * - DR-22
     - At two lookups a cycle, two snooping lookups of one bank within the
       seven-cycle refill loop empty a stock of two. B0 then holds lookups
       in about a tenth of the cycles, and the workload reached only 1,930
       lookups per 1,000 cycles.
     - high
     - A stock of three tracker numbers in each bank, and dispatch able to
       queue one response from each bank in a cycle.
     - ``test=workload``, ``test=trackers``
   * - DR-23
     - Every tracker is active and a bank's request buffer is full of
       lookups that wait on its empty stock, so the completion that would
       free a tracker finds no request credit, and the slice hangs.
     - high
     - The top sends a lookup only while it holds two bank request credits,
       keeping the last for completions and clears, and a lookup held on the
       stock issues when a completion is queued behind it.
     - ``test=trackers``
   * - DR-24
     - MC-1 of the protocol model checks: a snoop reaches an agent before that agent's earlier grant, and the agent keeps a line that no entry covers.
     - high
     - Fixed with DR-32. The snoop flit carries the requester and its transaction number, and the agent rules of the interface specification say what an agent does with a snoop that overtakes its grant.
     - message model (MC-1), ``test=directed`` case ``mc1``
   * - DR-25
     - MC-2: a waiter whose BUSY result is still in the result buffer when the completion is sent gets no reservation.
     - medium
     - Open. Fairness only; the waiter keeps its place in the conflict queue. The bank-side waited flag is proposed.
     - message model (MC-2); ``test=contention`` case ``mc2`` checks a bounded wait
   * - DR-26
     - MC-3: the oldest waiter's replay gets RETRY and loses the reservation.
     - medium
     - Open. Fairness only. The proposed hand-over of the tracker is not in the RTL.
     - message model (MC-3); ``test=contention`` case ``mc3`` checks a bounded wait
   * - DR-27
     - MC-4: a reserved entry outlives its tracker, which is granted and stamped again.
     - high
     - The busy table is indexed by tracker number, so a second stamp overwrites the reservation instead of overflowing the table (specification section 5.1). The waiter loses only its priority. The hand-over is open.
     - pipeline model (MC-4), ``test=contention`` case ``mc4``
   * - DR-28
     - MC-5: a waiter's tracker returns to the same generation and idles in a stock, and the waiter is never released.
     - high
     - A waiter is released when its tracker is at another generation or is not active, as the RTL does and section 5.4 now states.
     - message model (MC-5), ``test=contention``
   * - DR-29
     - MC-6: a lookup waiting for the stock blocks the completions behind it.
     - high
     - Fixed differently from the model's correction, by DR-23. That fix is not yet checked in the model, which checks only the deletion of the stock hold.
     - ``test=trackers``; pipeline model with its own correction
   * - DR-30
     - MC-7: the write queue takes one update more than its depth.
     - medium
     - The bank holds a lookup while the queue entries plus the operations in flight reach four (section 4.2 rule 5). Not yet checked in the model at full depth.
     - pipeline model (MC-7), ``test=directed``
   * - DR-31
     - MC-8: a dropped nru-only update is still forwarded from the B4 register.
     - low
     - No change. nru bits are a hint (section 3.3), and the forwarded value can only change which valid way is chosen as a victim.
     - pipeline model (MC-8)
   * - DR-32
     - Agent A's ownership grant waits for a ring credit while B's later
       request snoops A over the link, and the snoop arrives first. If A
       acks, both end as owners; if A waits for its grant, A's request
       waits behind B's tracker, which waits for A.
     - high
     - The snoop flit names the requester and its transaction. An agent
       snooped by another agent's transaction while its own request for the
       line is outstanding acks at once and discards that request's grant.
       Ring and link stay unordered, as the message model assumes.
     - ``test=directed`` case ``snoop_overtakes_grant``, message model (MC-1)
   * - DR-33
     - Three snooping lookups pass B0 while the stock still shows two
       numbers, and the third finds the stock empty at B4, too late for a
       refill.
     - high
     - Already handled by DR-17. That lookup returns ``RETRY``, writes
       nothing and is replayed from the conflict queue, where the in-flight
       count has kept its place.
     - ``test=trackers`` case ``stock_empty_retry``
   * - DR-34
     - A group's population is lowered while snoops are in flight. If the
       leaving agent stops acking first, old trackers hang; if it acks after
       the write, a new tracker counts its ack and completes while a live
       agent still holds the line. A joining agent has the reverse problem.
     - high
     - Each tracker keeps the population epoch with which it was activated,
       and an ack counts only when its agent is live for that epoch. The
       write's ``CFG_ACK`` waits for the old epoch's trackers, and the agent
       rules say when an agent may stop or start acking.
     - ``test=config`` case ``population_change``
   * - DR-35
     - Reserved busy entries outlive their trackers while the queue's head
       waits, the freed trackers are stamped again, and the table overflows
       and leaves a way unmarked during its invalidation.
     - high
     - Already handled. The table is indexed by tracker number and holds
       one entry per tracker, so it cannot overflow. A new stamp overwrites
       the reservation, and the waiter loses only its priority (DR-27).
     - ``test=trackers`` case ``busy_table_full``
   * - DR-36
     - The neighbours return credits from their own reset exit, three
       cycles after ``rst_n`` rises, while the slice's credit counters are
       still held in reset, and the credits are lost for good.
     - high
     - Both sides' port logic must leave reset within seven cycles of the
       deassertion, and no credit is returned before the eighth. The slice
       returns its own ``link_ack`` credits from the eighth edge.
     - ``test=reset`` case ``reset_credit_timing``
   * - DR-37
     - With 32 slices interleaved on ``R[4:0]``, the set index ``R[9:2]``
       reaches 32 of 256 sets, and consecutive regions of a slice stay in
       one bank.
     - medium
     - The slice is selected by ``R[4:0]``. The set is
       ``R[9:2] ^ R[17:10]`` and the bank ``R[1:0] ^ R[3:2] ^ R[6:5] ^
       fold(tag)``, so 8,192 contiguous regions of a slice fill every pair
       of bank and set eight times and consecutive regions rotate over the
       banks. The first form, which folded all of ``R[9:2]`` into the bank,
       made the bank a function of the set and reached a quarter of the
       pairs, which the bench's count showed.
     - ``test=sequential`` case ``slice_interleave``
   * - DR-38
     - The result side of the top, about 24,000 cells in the south spine,
       joined by the four banks' results, needs about 1,100 east-west tracks
       at mid-length, and the 29 um spine gives 941 after the router's
       derating. The two register files standing across its full height at
       mid-length leave only M6 there (374 tracks for 789 wires). The top's
       global route does not converge.
     - high
     - Closed (run 39). The two spines together carry about 1,650 tracks at
       mid-length against about 2,500 wires (run 21), so the top needs an
       east-west layer over the banks. Each bank keeps its own M6 wiring up
       to the top of its macro row, and the top routes on M6 over each
       bank's north band between the bank's supply straps (run 23). The
       register files stand at the south spine's ends. A bank without any
       M6 did not route (run 22), and with M6 over 65 um of each bank the
       top's route still did not converge, so more spine height is needed
       as well: 30 um and 40 um spines with a 202.3 x 96.1 um bank left
       about 165 gcells over in the middle gap (run 26, trial), where 942
       repair and hold buffers stood under soft blockages. The flow now
       has those spines and bank (run 27, routed and signed off as runs
       30 and 31) and gaps closed to cells (runs 32 and 33). On that
       floorplan the slice's global route has no overflow, with 14.3% of
       the derated resources used (runs 35 to 39), and the detailed
       route ends with no violations (run 39).
     - flow runs 19 to 26 and 35 to 39 (global and detailed route); the bank's
       abstract step checks the line
   * - DR-39
     - Synthesis merges registers with equal inputs, and the slice has some
       that the plan places apart. The north spine's grant and
       configuration fields are the same for every bank, and the four
       banks' registers of them (19 flops each) became one set beside bank
       3, which then drove all four banks across the slice: flat timing of
       the routed slice read -180.3 ps at SS from ``cfg_wdata[3]`` into bank
       0 (run 45), while the top's own timing, which sees the banks only
       through their views, did not show the path. The four banks' reset
       registers and both spine reset stages likewise became one flop,
       whose clock pin sign-off found at 106.5 ps slew (run 45).
     - high
     - Open. RTL change after the freeze: those registers' always blocks
       in ``dir_spine_north`` and ``dir_slice`` carry a keep attribute, each
       bank's reset register in a block of its own, so that each bank and
       spine keeps its own stage, as the top pipeline plans. The slice's
       synthesis has every copy again (run 46): each bank's slice of the
       spines holds the same 1,226 flops under the same names, and the
       reset registers are four bank copies and one stage per spine. A Yosys run on the
       elaborated RTL (flattened, multi-bit registers split, then identical
       cells merged) now merges only registers inside the dispatch unit
       (14 response bits and ``config_taken``). Routed and timed flat in
       run 58: no path from a register shared across banks remains, hold
       is +4.0 ps at FF and shift mode meets; the one flat miss (setup
       -22.3 ps at SS) is the port path from ``link_ack1_flit`` that the
       top's own sign-off reads too (``signoff/pending``, flat-timing),
       and the reset registers' clock slew is within its limit (26.1 ps).
       Closed as a merge finding.
     - flat timing (``make flat-timing``) and sign-off's clocks check, runs
       45 and 58; run 46's synthesized netlist
   * - DR-40
     - The top's tree was grown from the west pin along 840 um and each bank
       hung afterwards on the nearest early net, so bank 3's clock pin came
       about 157 ps late (hold -24.3 ps at FF at its inputs), the port
       registers 79.6 ps apart at SS against 55.6 ps, and the tree took
       about 4,700 hold buffers (run 45).
     - high
     - The clock is a drawn structure (section 13): a trunk to the middle, a
       binary distribution of equal runs and matched buffers to a point
       above each bank pin, taps for each bank and each spine quarter, and
       the tree builder only below the taps. On run 46's placement the banks
       came within 4.6 ps of target at SS after the tree, the port
       registers within 22.6 ps, with 1,148 hold buffers; at global route
       0 overflow and -6.2 ps setup on 3 endpoints, left to the ECO stage.
       The trunk's double-width rule is kept on M6 and M7 only in the
       detailed route, where it had left 83 rect-only and spacing
       violations below M6 (run 51). The routed slice's sign-off (run 58)
       read port-register skew of 25.0 ps at SS, 18.8 ps at TT and 17.1 ps
       at FF, clock slew 26.1 ps and hold +4.0 ps, and its clocks check
       passed; the M6 double width broke M6.W.3 in 6 places. Narrowing it
       after the tree unbalanced the tree (run 59), so the rule draws M6
       and M7 at three times the minimum from the tree on (run 60, whose
       tree and global route repeat run 49's). Run 60's sign-off passed
       the clocks check again; its one setup miss (-44.8 ps at SS) runs
       between the north 1 and north 2 registers' taps, 84 ps apart at
       SS, and the ECO's third round (run 61) closed it on the data side.
       Run 61's sign-off passes every check on both slice revisions
       (port-register skew 26.4 ps at SS, clock slew 26.9 ps). Closed.
     - trial on run 46 (``runs/slice_clock_trunk.rst``); run 49 (tree and
       global route); runs 51, 54 and 56; sign-off's clocks and slack
       checks, runs 58, 60 and 61
   * - DR-41
     - A fifth of the bank's cells were hold buffers (5,307 at global
       route, run 27), taking routed utilization to 56% against 52%. The
       tree builder balanced gated and free branches only coarsely (278 to
       388 ps against 300 to 360 ps), and each SRAM input needs 50 ps of
       hold.
     - medium
     - The bank's tree is balanced after it is built: gated and free
       branches to one target latency, the SRAMs 50 ps ahead of it
       (section 13). On run 27's placement the hold buffers at global route
       fell to 1,415 and utilization to 54.7%; run 50 routed it with 875
       hold buffers, no violations and 29.8 ps of clock slew at TT. Its
       ECO stage stopped on DRT-1231 (now retried with every net routed
       again), and the slice's tree reads the bank's views, so the balanced
       tree is a variant of its own (``make bank-balanced``) and the
       released bank stays run 47. 52% is not reachable by hold repair
       alone (53.8% before any repair). Open: ``bank-utilization`` in the
       pending list.
     - trial on run 27 and run 50 (``runs/bank_clock_balance.rst``); the
       bank's own outline check
   * - DR-42
     - The ECO stage's repairs time the nets that they create without
       parasitics (EST-0027): the slice's finish read -94.5 ps and 110 slew
       misses against +5.2 ps at the ECO (run 43), and the bank's
       clock-gate enable -6.6 ps after the ECO's +15.4 ps (run 30).
     - high
     - The ECO stage runs a second round on its own routed result,
       extracted again. The bank went from -6.6 to +15.9 ps in that round
       and passes sign-off (run 47b), as does the ECO revision after its
       two rounds (run 47e). On the slice (run 58) the finish read +3.0 ps
       against the second round's +2.9 ps, within the record tolerance; what
       sign-off still reads there (22 slew misses on nets through the
       channels, a port path at -17.1 ps) no footprint-bound repair can
       reach. A stage of its own after the ECO took it on (run 59) and
       had no second round on its own wires; its repairs now run inside
       the slice's two ECO rounds. In run 60 the second round read +11.0 ps
       with its 18 new buffers unparasitic, its route stopped on DRT-1231
       and routed every net again, and the finish and sign-off read
       -44.8 ps and 8 slew misses, through a BUFx2 that round inserted:
       outside the record tolerance. Run 61 added a third round that
       makes no net, timed on round 2's extracted wires (where it read
       sign-off's -44.8 ps and 8 slew pins exactly): threshold swaps,
       three resized drivers and one repeater moved into a channel's gap
       took it to +11.8 ps. Its route still ended as a route of every net
       (DRT-1231 at three untouched scan pins), so a threshold pass on the
       extraction of that route, by swaps that keep every wire, mended the
       3 slew pins that it left (325.1 ps); the finish then read
       +13.90 ps and sign-off +13.3 ps, within the record tolerance.
       Run 61 gives SIGNOFF PASS on both slice revisions. Closed.
     - bank runs 47 and 47b (``runs/bank_closure.rst``); slice runs 57 and
       58 (``runs/slice_clock_trunk.rst`` section 10); runs 59 and 60
       (section 13); run 61 (section 15)
   * - DR-43
     - The plan reserves room and about 150 ps of setup margin at the victim
       selector for the late change, but no flow setting reserved the room,
       and the closed bank has +20.8 ps at its worst victim endpoint.
     - medium
     - The room is measured instead of set: the band around the victim
       registers is 38.4% filled after routing, 370 um2 under filler
       against about 55 um2 for 400 cells (section 11.2); a partial
       placement blockage was tried and stopped the global placer on the
       busy-table fence (GPL-0301). The margin is not there; the change is
       built off the late path (DR-45) with a fallback order. Closed by
       the ECO: it fit in the band (274 cells added, none moved) and the
       victim registers close at +17.6 to +35.5 ps, signed off.
     - run 30's database (room and victim slack); run 47e, sign-off of
       ``dir_bank_eco`` (``runs/bank_sparse_eco.rst``)
   * - DR-44
     - The top holds about 49,000 cells against the plan's 18,000, and the
       planned size was left to a pending row.
     - low
     - Section 11.3 derives the top by unit (about 48,000 synthesized cells,
       the queues kept in flops take 31,429 of 51,067 in a kept-hierarchy
       count). ``TRACKERS`` stays at 32: at 24 the workload falls to 1,998
       lookups per 1000 cycles (section 14.3).
     - per-unit synthesis; ``+test=workload`` at 24 and 32 trackers; sign-off's size check
   * - DR-45
     - The select of the sparse pick is built from the same candidates as the
       pick itself, and the present bits came through the forwarding mux,
       whose select starts every victim path. With about 65 ps added, every
       victim endpoint (+20.8 to +78.3 ps at SS on run 30) misses the
       15 ps margin, and the plan had no fallback.
     - high
     - Each way's at-most-one-line test is made at the B2 and B4 register
       outputs and chosen by the forwarding select, so it is off the late
       path. The plan gives a fallback order: upsizing and SLVT on the
       forwarding select's tree and the victim cone, then the cone from a
       delay-targeted synthesis, then a listed miss.
     - the victim endpoints before and after the ECO stage
       (``runs/bank_sparse_eco.rst``); sign-off of ``dir_bank_eco``
   * - DR-46
     - The measurement of the victim endpoints might lack the 5% OCV
       derate and mixed a database with another's parasitics.
     - medium
     - The endpoints are taken from sign-off's own timing of the final
       database.
     - sign-off of ``dir_bank`` and ``dir_bank_eco`` (timing)
   * - DR-47
     - Tapping base nets (present, nru, candidates, the base pick) slows
       base paths such as ``b3_victim_any`` (+25.3 ps).
     - medium
     - Closed. The ECO stage's repair runs on the whole bank after the
       edit (-49.2 ps before it, +15.9 ps after, 323 nets routed again).
       Every endpoint behind the 122 tapped nets (3,603) was timed on
       both databases: 307 lost 10 ps or more, none went negative, and
       the worst stays +9.5 ps against +9.6 ps in the base.
     - ``scripts/eco_tap_fanout.tcl`` on run 47e
       (``runs/bank_sparse_eco.rst`` section 5); sign-off of
       ``dir_bank_eco``, SIGNOFF PASS
   * - DR-48
     - The 400-cell budget is exposed to fill, legalisation and resizing,
       and the plan said nothing about going over it.
     - medium
     - Fill is removed only around the new cells, base cells stay locked
       in legalisation, and the script prints the count after each step
       and stops above 350 (first trial: 131 added, 0 moved).
     - ``cells_added + cells_moved`` goal of ``dir_bank_eco``
   * - DR-49
     - The base netlist may have no net equal to the candidate vector,
       and a victim register may store its bit inverted (SDFH has only
       QN).
     - medium
     - The script reads each victim register's D polarity and proves the
       register inputs that the change touches (11 in the first trial)
       against a synthesis of the patched RTL in Yosys before routing.
     - ECO stage's proof; sign-off equivalence of ``dir_bank_eco``
   * - DR-50
     - The new scan stage lengthens one bank chain to 1,434 flops and
       flips its scan-out polarity; a shift check with the base lengths
       would judge it wrongly.
     - medium
     - Closed. The new flop is stitched between two neighbouring victim
       registers of one chain. The shift simulation of the ECO bank's
       final netlist passes on 4 chains of 1,433 to 1,434 flops, 5,733
       scan flops, with the chain's polarity taken from the netlist.
     - ``scripts/scan_shift.py`` on run 47e's final netlist
       (``make scan-shift``)
   * - DR-51
     - That the cleared bit gives the base rule exactly was tested only
       by a random mix against the base model.
     - medium
     - The same stimulus runs on both revisions' RTL with the bit cleared
       after reset, and every port is compared cycle by cycle.
     - ``make eco-compare`` (0 of 12 runs differ); equivalence of the ECO netlist
   * - DR-52
     - The protocol models recall deterministically, so they never explore
       the sparse choice.
     - low
     - Section 17.6 says the models are unchanged and why, and lists it as a
       weakness: at the models' sizes both rules pick the same victim.
     - none (listed weakness)
   * - DR-53
     - What releases a replay's reserved way when the replay picks
       another way, hits, or gets RETRY or BUSY was not stated.
     - medium
     - Section 17.3 gives the release for each outcome, with section 5.2.
     - ``test=sparse`` case ``replay_reserved``
   * - DR-54
     - A reset test that reads 0x02 passes even without the reset term,
       if the bit was never cleared.
     - low
     - The cases write 0x00 before a reset and in the first cycle after it.
     - ``test=sparse`` reset cases
   * - DR-55
     - The B0-edge wording of section 17.5 was wrong for lookups held in
       B0.
     - low
     - Section 17.5 is stated by the edge that moves a lookup into
       B2.
     - ``test=sparse`` mid-traffic cases with a lookup held across the write
   * - DR-56
     - Runs that write 0x01 to set SCRUB also clear SPARSE, so they lose
       sparse coverage silently.
     - low
     - The runs are kept and listed; the sparse cases carry the coverage.
     - ``test=sparse``; coverage of ``dir_slice_eco``
   * - DR-57
     - Cases were missing: an invalid way filled first beside a qualifying
       way, a line dropped by forwarding, a way with four lines, a
       qualifying way 7 alone, the RETRY result's way.
     - low
     - All are directed cases.
     - ``test=sparse``
   * - DR-58
     - The slice's ECO GDS could carry the base bank unnoticed, since both
       revisions name the bank ``dir_bank``.
     - low
     - The ECO slice's GDS is merged from the ECO bank's GDS, which
       counts in its stage's digest. ``scripts/check_bank_cell.py`` XORs
       the slice's ``dir_bank`` cell against both banks' GDS and fails
       unless it equals its own revision's bank and differs from the
       other; it fails on run 43's slice against run 47's bank (6,488
       differing shapes). On run 58 both slices pass: each slice's bank
       cell has 0 differing shapes against its own revision's bank and
       55,369 against the other's. Closed.
     - ``make check-bank-cell``; ``slice-sparse``; sign-off of
       ``dir_slice_eco`` (LVS)
   * - DR-59
     - ``BANK_CTRL`` was defined twice, the ``CFG_ACK`` data of a write of
       0xFE was ambiguous, and the revision check held only before the
       first write.
     - low
     - The Interface Specification holds the register; section 17.4 states
       the ``CFG_ACK`` data (the byte as written) and when a read tells the
       revision.
     - ``test=sparse`` write-and-read cases
   * - DR-60
     - The nru of a new entry was not stated in section 17; with nru 1 on
       install the sparse rule would evict fresh one-line entries first.
     - low
     - Section 17 cites the install rule of section 3.3 (nru 0).
     - ``test=sparse`` case of repeated misses in one set
   * - DR-61
     - A ring stop or link layer with a 32-entry buffer returns 32 credits
       after reset. The response and snoop generators counted credits in
       five bits, which wrapped to 0, so no response or snoop was ever
       sent. A depth of 33 acted as 1 and one of 64 as 0.
     - high
     - The credit counters are eight bits wide and hold any depth up to
       255.
     - ``test=contention`` case ``neighbour_depths`` (depths 32, 64 and
       255 on both port pairs)
   * - DR-62
     - Port 1 of the ingress was taken only when port 0's head was absent
       or taken. A population write waiting for an active tracker, with
       configuration reads behind it, or a port-0 lookup for a bank with
       an empty tracker stock, held every port-1 lookup for the length of
       the wait. In the first case 18 of 40 port-1 lookups waited, the
       longest for 349 cycles.
     - medium
     - Each port's head is taken on its own room tests. A port-1 lookup
       for the bank that holds back port 0's head waits on the same test,
       so lookups of one bank that arrive in one cycle are still issued
       port 0 first.
     - ``test=contention`` cases ``port_one_beside_config`` and
       ``port_one_beside_stalled_bank`` (every port-1 lookup answered
       within 12 cycles, and two lookups of one bank in one cycle)
   * - DR-63
     - A tracker whose completion left its way reserved for a waiter is
       stamped again for way 0 of another set at the edge at which a
       lookup of the reserved set moves from B3 to B4. B4 read the new
       generation, so the lookup waited on the new transaction, whose
       completion then reserved a way that no replay released. A hit on
       that way returned ``BUSY`` and a miss in its set could not recall
       it. A miss waiting on a reserved recall named no entry and waited
       on tracker 0.
     - high
     - For the entry stamped at that edge, B4 reads the way, generation and
       recall flag that the stamp replaced, as B3 saw them.
     - ``test=trackers`` cases ``stamp_over_reservation`` and
       ``stamp_over_recall_reservation``, with ``recall_beside_busy_way``,
       ``reserved_ways`` and the reservation sweeps for B4's choice among
       entries that no stamp has touched
