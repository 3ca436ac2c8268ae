=====================================
Matara-DIR Design Review
=====================================

The architecture plan was reviewed against the customer's requirements by
readers who had no part in it, and who worked concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the
specification, and the testbench run, model or flow run that covers it.
Findings DR-17 onward came up while the specification, the protocol models
and the RTL were written, and were reviewed the same way.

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
     - Set index ``R[9:2]``, bank ``R[1:0]`` XOR the fold of the tag.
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
     - Open. The proposed agent rule and the requester fields in the snoop flit are not yet in the interface or the RTL.
     - message model (finding MC-1); no bench case yet
   * - DR-25
     - MC-2: a waiter whose BUSY result is still in the result buffer when the completion is sent gets no reservation.
     - medium
     - Open. Fairness only; the waiter keeps its place in the conflict queue. The bank-side waited flag is proposed.
     - message model (MC-2); ``test=contention`` checks a bounded wait
   * - DR-26
     - MC-3: the oldest waiter's replay gets RETRY and loses the reservation.
     - medium
     - Open. Fairness only. The proposed hand-over of the tracker is not in the RTL.
     - message model (MC-3); ``test=contention`` checks a bounded wait
   * - DR-27
     - MC-4: a reserved entry outlives its tracker, which is granted and stamped again.
     - high
     - The busy table is indexed by tracker number, so a second stamp overwrites the reservation instead of overflowing the table (specification section 5.1). The waiter loses only its priority. The hand-over is open.
     - pipeline model (MC-4)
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
