=====================================
Matara-DIR Design Specification
=====================================

1. The design
=============

Matara-DIR is one slice of the coarse-vector region directory of a
multi-socket server processor, built in ASAP7 for a 900 MHz clock. The die
carries 32 slices. A slice tracks 256-byte regions of four 64-byte lines for
64 caching agents in 16 groups of four. It takes lookup requests from the
ring stop to its north, sends invalidating snoops to the link layer to its
south, counts the acks that come back, and answers the ring stop once a
request is complete.

The slice is built on two levels. The partition ``dir_bank`` holds one
directory bank and is hardened once and placed four times. The top
``dir_slice`` holds the ingress, the trackers, the conflict queue, the snoop
and response generators, the configuration decoder and the spines between
the banks. Ports, flits and registers are defined in the Matara-DIR
Interface Specification. The main figures are listed below.

.. table:: Main figures

   ==========================  ==========================================================
   Item                        Value
   ==========================  ==========================================================
   Banks, ways, sets           4 banks of 8 ways by 256 sets (8,192 regions)
   Entry                       57 bits under a (64,57) SEC-DED code, one 64-bit word
   Trackers                    ``TRACKERS`` = 32 (accepted range 24 to 48)
   Conflict queue              64 entries
   Peak rate                   one lookup per cycle in each bank
   Sustained rate              two lookups per cycle for the slice, evenly spread requests
   Uncontended latency         11 cycles, input register to output register (limit 12)
   Clock                       ``clk``, 1.111 ns in mission mode, 10 ns in scan shift
   Memories                    32 fakeram_256x64 (1RW), 2 fakeregfile_64x64 (1R1W)
   ==========================  ==========================================================

2. Directory entry
==================

2.1 Fields
----------

Each way of each set holds one entry. The entry fields are listed below.

.. table:: Entry fields

   =========  ======  =====  =========================================================
   Field      Bits    Width  Meaning
   =========  ======  =====  =========================================================
   tag        27:0    28     region tag ``R[37:10]``
   state      29:28   2      0 invalid, 1 shared, 2 exclusive, 3 never written
   present    33:30   4      lines of the region held by some agent
   owner      39:34   6      owning agent when exclusive
   vector     55:40   16     groups that may hold present lines when shared
   nru        56      1      1 when the way was not recently used
   =========  ======  =====  =========================================================

A valid entry (shared or exclusive) always has at least one present line.
Owner is 0 unless the entry is exclusive, and vector is 0 unless it is
shared. State 3 is never written. A word that decodes to state 3 is taken as
invalid.

2.2 Error code
--------------

The 57 entry bits are stored under an extended Hamming code in one 64-bit
word. Word bit ``i`` is codeword position ``i``. Positions 1, 2, 4, 8, 16
and 32 hold the Hamming check bits, the other 57 positions from 3 to 63 hold
the entry bits in ascending order (entry bit 0 at position 3, bit 1 at
position 5, and so on), and position 0 holds the parity of the other 63
positions. Check bit ``2^k`` makes the XOR of all positions ``p`` in 1 to 63
whose bit ``k`` is set equal to 0.

On a read, the syndrome is the XOR of the positions of all set bits in 1 to
63, and the parity is the XOR of all 64 bits. A zero syndrome with zero
parity is a clean word. A nonzero parity is a single error at the syndrome's
position (position 0 when the syndrome is 0), which is corrected. A nonzero
syndrome with zero parity is an uncorrectable word.

An uncorrectable word is poisoned. It is never a hit, a victim or a fill
way, it is never written by a lookup, and only a ``BANK_CLEAR`` removes it.

The word written by the initialization sweep and by a clear is the encoded
entry with every field 0 except nru, which is 1.

3. Requests and outcomes
========================

3.1 Address mapping
-------------------

The processor selects one of its 32 slices by ``R[4:0]``, the five low bits
of the region ``R = PA[45:8]``, so these bits are the same for every region
of a slice. A lookup's line address ``PA[45:6]`` gives the line ``PA[7:6]``,
the region ``R``, the tag ``R[37:10]``, the set ``R[9:2] ^ R[17:10]`` and the
bank ``R[1:0] ^ R[3:2] ^ R[6:5] ^ fold(R[37:10])``, where fold is the XOR of
the 14 two-bit fields of the tag. ``R[6:5]`` are the lowest bits that change
within a slice, so regions that follow each other in a slice (``R`` stepping
by 32) visit all four banks in every four, and ``R[3:2]`` does the same for
a stride of four regions in an address stream that is not interleaved. A
stride of four regions within a slice (``R`` stepping by 128) stays in one
bank for eight regions and then moves on, so every 32 such regions spread
evenly over the banks. Within a slice, 8,192 contiguous regions fill all
1,024 pairs of bank and set exactly eight times, once for each way. The bank
must not be a function of the set alone: folding all of ``R[9:2]`` into the
bank, as first specified, made it one, and contiguous regions of a slice
then reached a quarter of the pairs. The four lines of a region share one
set. A region is rebuilt from its bank, set and tag as
``R[17:10] = tag[7:0]``, ``R[9:2] = set ^ tag[7:0]`` and
``R[1:0] = bank ^ R[3:2] ^ R[6:5] ^ fold(tag)``, so a victim's full region
address is always known.

3.2 Lookup rules
----------------

Every lookup reads its set and decides its outcome from the entries, the
bank's busy table and the way enables. Let ``a`` be the requesting agent,
``g = a[5:2]`` its group and ``l`` the line. A way hits when its entry is
valid, is not poisoned and holds the lookup's tag. At most one way hits,
save after a ``BANK_CLEAR`` of a region in use (Matara-DIR Interface
Specification, section 3).

A hit way that is busy for the lookup (section 5.2) gives ``BUSY`` on the
busy entry's tracker, and nothing else happens. Otherwise the outcome of a
hit is given by the table below.

The outcomes of a hit are listed below. "Exclusive, own" is an exclusive
entry owned by the requester, and "exclusive, other" one owned by another
agent.

.. list-table:: Outcome of a hit
   :header-rows: 1
   :widths: 10 18 22 34 12

   * - Request
     - Entry
     - Snoop
     - New or final entry
     - Response
   * - ``RD_S``
     - shared
     - none
     - vector + ``g``, present + ``l``
     - ``GRANT_S``
   * - ``RD_S``
     - exclusive, own
     - none
     - present + ``l``
     - ``GRANT_E``
   * - ``RD_S``
     - exclusive, other
     - owner, present lines
     - shared, vector ``g``, present ``l``
     - ``GRANT_S``
   * - ``RD_X``
     - shared
     - vector, present lines
     - exclusive, owner ``a``, present ``l``
     - ``GRANT_E``
   * - ``RD_X``
     - exclusive, own
     - none
     - present + ``l``
     - ``GRANT_E``
   * - ``RD_X``
     - exclusive, other
     - owner, present lines
     - exclusive, owner ``a``, present ``l``
     - ``GRANT_E``
   * - ``EVICT``
     - exclusive, own
     - none
     - present - ``l``, invalid when no line is left
     - ``EVICT_OK``
   * - ``EVICT``
     - any other
     - none
     - unchanged
     - ``EVICT_OK``

A hit whose new entry equals the old one, apart from nru, writes only the nru
bits (section 3.3). A ``SNOOP`` response is sent when the transaction
completes, and its opcode follows the final state (``GRANT_S`` for shared,
``GRANT_E`` for exclusive).

A lookup with no hit way is a miss. ``EVICT`` misses get ``EVICT_OK`` and
change nothing. ``RD_S`` and ``RD_X`` misses are decided by the first rule
of the list below that applies.

1. A way of the set is poisoned: ``MCHECK``, nothing is written.
2. The set holds a recall in progress (a busy entry with its recall flag):
   ``BUSY`` on that recall's tracker.
3. An enabled way is invalid and not busy: the lowest such way is filled,
   ``DONE``. ``RD_S`` fills shared with vector ``g`` and present ``l``
   (``GRANT_S``). ``RD_X`` fills exclusive with owner ``a`` and present ``l``
   (``GRANT_E``).
4. An enabled way is valid and not busy: the victim is the lowest such way
   with nru 1, or the lowest such way when none has nru 1. Its present lines
   are recalled (snooped with the victim's tag, vector or owner), ``SNOOP``
   with the recall flag. The final entry is the fill of rule 3 in the
   victim's way.
5. Otherwise every enabled way is busy: ``BUSY`` on the tracker of the
   lowest busy enabled way.

Way enables restrict only fills and victims. A disabled way still hits.

The snoop of a hit targets the entry's vector with all its present lines
when the entry is shared, and its owner with all its present lines when the
entry is exclusive. The requester may be among the snooped agents, and it
acks like any other.

A lookup that needs a snoop takes the first tracker number of its bank's
stock (section 5.3). When the stock is empty at that moment, the result is
``RETRY`` instead, nothing is written, and the lookup is replayed.

3.3 Not-recently-used bits
--------------------------

A ``DONE`` hit by ``RD_S`` or ``RD_X``, and a fill, clear the nru bit of
their way. If no other valid, unpoisoned way of the set then has nru 1, the
nru bit of every other valid, unpoisoned way is set. ``EVICT``, ``SNOOP``,
``BUSY``, ``MCHECK`` and ``RETRY`` leave the nru bits alone. A completion
writes its way with nru 0 and touches no other way.

An update that changes only nru bits is written only when the write queue is
empty, and is dropped otherwise (section 4.4). The nru bits are therefore a
hint. Victim choice follows them exactly, but their value after traffic
depends on timing.

3.4 Final entry and completion
------------------------------

A ``SNOOP`` lookup writes nothing to the SRAM. Its way is entered in the
busy table with its tracker, and the bank reports the final entry (the new
entry of the table in section 3.2) on ``res_``. The tracker holds it while
the acks come back. Once every expected ack has arrived, the top sends a
completion to the bank, which writes the final entry with nru 0 into the
way, clears the busy entry (or marks it reserved, section 5.2) and returns
``COMPLETE``. The response is sent from that result, and the tracker is
freed in the same cycle.

4. Bank pipeline
================

4.1 Stages
----------

The bank pipeline is listed below. Edges count from the top input register
(edge 0) for an uncontended lookup. Each stage's work is registered at its
edge.

.. table:: Bank pipeline

   =====  ============  =================================================================
   Edge   Stage         Work
   =====  ============  =================================================================
   3      B0 request    bank input register, set interlock, read or write arbitration
   4      SRAM          all eight macros read the set (218 ps typical, 10% derate)
   5      B2 correct    syndrome and correction of eight words, write-queue forwarding
   6      B3 select     busy-table match, tag compare, hit way, victim choice, B4 forwarding
   7      B4 update     new entry, nru update, ECC encode, write queue, busy table, result
   =====  ============  =================================================================

An operation is issued from the request buffer when it is registered in B0
for the SRAM stage. Completions and clears take a pipeline slot but no SRAM
read.

4.2 Issue rules
---------------

B0 issues one operation a cycle, in the order of the request buffer, under
the rules below.

1. After reset the bank writes every set invalid, all ways at once, one set
   a cycle (256 cycles), and issues nothing until the sweep ends.
2. No operation issues without a result credit.
3. A lookup waits while the bank's tracker stock is empty, unless a
   completion or clear is queued behind it. It then issues, and returns
   ``RETRY`` if it needs a tracker and the stock is still empty at B4.
   Completions are what free trackers and refill the stock, so they are
   never held behind the stock. Completions and clears never wait on the
   stock themselves.
4. An operation waits while the operation issued in the previous cycle has
   the same set (the set interlock). Same-set operations therefore issue
   every second cycle at best.
5. A lookup waits while the write-queue entries plus the operations in the
   SRAM, B2 and B3 stages (each of which may add an entry) reach four, and
   the oldest entry is written instead (section 4.4).

4.3 Forwarding
--------------

The B4 register holds the newest words of its set, and every B4 update
enters the write queue in the same edge. A lookup in B2 takes, for each way,
the youngest word for its set from the write queue in place of the SRAM's
word. A lookup in B3 takes the B4 register's words for its set in place of
its own. With the interlock of section 4.2, every lookup sees the effect of
every older operation.

4.4 Write queue
---------------

Updates wait in a four-entry write queue. An entry holds a set, a mask of
ways and one word for each way. The oldest entry is written to the macros in
any cycle in which B0 issues no lookup read, interlock stalls included. A
word replaced by forwarding is neither counted as an error nor scrubbed.
``EVICT`` of an owner's last line writes the initialization word (section
2.2), so the tag is cleared. An update that changes only nru bits enters
the queue only when the queue is empty. A write-back of corrected words
(``SCRUB`` set) joins the update of the same lookup, or forms an entry of its
own when the lookup writes nothing.

The SRAM access budget of each request type is listed below.

.. table:: SRAM accesses by request type

   ============================================  =====  ===============================================
   Request type                                  Reads  Writes
   ============================================  =====  ===============================================
   Hit that changes nothing                      1      0
   Hit that changes only nru bits                1      0 or 1, only when the write queue is empty
   Hit that adds a sharer group or a line        1      1
   Request that needs snoops                     1      1 (the completion write)
   Miss with a free way                          1      1
   Miss in a full set                            1      1 (the recall's completion installs the entry)
   ============================================  =====  ===============================================

4.5 Errors
----------

B2 corrects every correctable word and counts it in ``CE_COUNT``, and
counts every uncorrectable word in ``UE_COUNT`` (both count words, not
lookups, and saturate at 255). With ``SCRUB`` set, the corrected words of a
lookup are written back unless they are poisoned. A lookup that is retried
or replayed reads its set again and counts its errors again, so the counts
under traffic depend on timing.

5. Busy table, tracker stock and replays
========================================

5.1 Busy table
--------------

Each bank keeps a busy table in flops with ``TRACKERS`` entries. An entry
holds a set, a way, a tracker number, its generation, a recall flag and a
reserved flag. A ``SNOOP`` lookup writes an entry at B4. A completion clears
its tracker's entry at B4, or marks it reserved when ``req_waiters`` is set.

A completion clears or reserves its tracker's entry by tracker number. A
clear leaves the busy table alone. Because the table is indexed by tracker
number, a freed tracker that is granted again and stamped in the same bank
before its oldest waiter replays overwrites the reservation. That waiter
then loses only its priority, not its place in the conflict queue.

5.2 Busy ways
-------------

A way is busy for a lookup when the table holds an entry for its set and
way, unless the lookup is a replay and the entry is reserved with the
replay's awaited tracker and generation. A replay clears, at B4, the reserved
entry of its awaited tracker in its set, whatever its outcome, so a
reservation never outlives the first replay that waited on it. For every
other lookup a reserved entry counts like any busy entry, for hits and for
rules 2 and 5 of section 3.2.

5.3 Tracker stock
-----------------

The top grants each bank a stock of three tracker numbers with their
generations on ``req_grant_``. B4 stamps a ``SNOOP`` lookup with the first
number in stock and removes it. The top grants one more for every ``SNOOP``
result that it takes. The refill takes about seven cycles from B4 through
dispatch and the north spine, and a stock of two emptied whenever two
snooping lookups fell inside that loop, which held B0 in about a tenth of
the cycles of the sustained workload. With three, 12 trackers wait in
stocks while the pool has free trackers. Stocks are refilled only from free
trackers, so once the pool is empty they drain, and up to ``TRACKERS`` can
be active at once.

5.4 Conflict queue and replay
-----------------------------

``BUSY`` and ``RETRY`` results are queued in the 64-entry conflict queue, a
FIFO, with the tracker and generation that they wait on. The head of the
queue is replayed once its tracker is at another generation or is not
active (free or in a stock), or at once for a ``RETRY``. A tracker can come
back to the same generation after four uses, so the test on activity is
needed as well. Replays enter their bank's request queue ahead of new
lookups. The ingress counts lookups in flight against free conflict-queue
entries and holds new lookups when every entry may be needed, so a lookup
that returns ``BUSY`` always finds a place.

The queue replays only its head, so one waiter on a long transaction holds
back replays in every bank until that transaction completes. This is a known
cost of keeping the queue in one register file.

A completion is sent with ``req_waiters`` set when a ``BUSY`` result on its
tracker entered the conflict queue while the tracker was active in its
present use. A lookup left in the queue from an earlier use that wrapped to
the same generation does not set it. The oldest waiter is then the first
replay to reach the entry, and newer lookups find it busy.

6. Trackers and acks
====================

6.1 Activation
--------------

A ``SNOOP`` result activates the tracker that it was stamped with. At most
one tracker is activated in a cycle. The payload word (region, way,
requester, transaction number) is written to the payload register file, and
the final entry, line and opcode are kept in the tracker's flops.

The final entry of a snooping lookup follows from its opcode, requester and
line (section 3.2), so the tracker keeps those three and rebuilds the entry
for the completion.

The payload word and the conflict-queue word are listed below, by bits.

.. table:: Register-file words

   ==================  ========  ===================================
   Word                Bits      Field
   ==================  ========  ===================================
   tracker payload     37:0      region ``R``
   tracker payload     40:38     way
   tracker payload     46:41     requester
   tracker payload     62:47     transaction number
   tracker payload     63        reserved, 0
   conflict queue      1:0       lookup opcode
   conflict queue      7:2       agent
   conflict queue      23:8      transaction number
   conflict queue      63:24     line address ``PA[45:6]``
   ==================  ========  ===================================

6.2 Expected acks
-----------------

The expected count of a shared snoop is the sum over the targeted groups of
the group's live population times the number of lines snooped. Groups with
population 0 are left out of the snoop. An exclusive snoop expects one ack
per line from its owner when the owner is live (its number within its group,
``owner[1:0]``, is below the group's population), and none otherwise. The count is
at most 256 and is computed over two cycles from a registered copy of the
result. A count of zero completes the tracker at activation, and no snoop is
sent.

6.3 Ack counting
----------------

Each ack port delivers at most one ack a cycle, and both can hit one tracker
in the same cycle. The tracker's counter subtracts 0, 1 or 2 and tests for
zero in the cycle in which the acks are registered. An ack for an idle
tracker, or with another generation, is dropped and counted in
``STALE_ACKS``, and so is an ack that would take the counter below zero or
whose agent is not live for the tracker (section 7).
When the counter reaches zero, the payload word is read and the completion
is queued to the bank. The tracker's generation advances
when it is freed.

7. Configuration
================

Configuration packets are taken aside by the ingress and handled one at a
time by the configuration decoder, in order of arrival. Bank registers are
reached over the bank's ``cfg_`` port. A bank register write is answered
when it is sent, and a read after a fixed wait of eight cycles.
``BANK_CLEAR`` is sent to the bank as a clear operation on ``req_`` and is
answered when its ``CLEARED`` result is dispatched.

A ``GROUP_POP`` write takes effect for the trackers activated after it.
Every tracker carries an epoch bit, taken from the same registered copy of
the populations as its expected count, so it is exact which population a
tracker was activated with. While the write waits, the decoder keeps the
group's old population beside the new one. An ack is live for its tracker
when the agent's number within its group is below the population that the
tracker saw, which is the old value for a tracker of the earlier epoch in the
written group and the current value otherwise. Other acks are stale. The
``CFG_ACK`` is sent when no tracker of the earlier epoch is active, and the
decoder takes the next packet only then, so at most one write is waiting and
one epoch bit is enough. A leaving agent therefore still counts for the
trackers that expect it, a joining agent counts only for those activated
after the write, and lookups are never held for the change. The agent rules
that go with this are in the Matara-DIR Interface Specification. An unknown opcode is answered by ``ERROR`` that copies the agent,
the transaction number and flit bits 41:26. The register map is in the
Matara-DIR Interface Specification.

7.1 Bank results
----------------

The bank result fields for each kind are listed below. Every kind copies
the request fields (op, set, tag, line, agent, transaction).

.. table:: Result fields by kind

   ============  ===============================  =====================  =====================
   Kind          ``res_way``                      ``res_tracker``, gen   Entry fields
   ============  ===============================  =====================  =====================
   ``DONE``      hit or fill way, 0 on a miss     0                      entry after the lookup
   ``SNOOP``     hit way or victim                stamped                final entry
   ``BUSY``      way whose tracker is awaited     awaited                0
   ``MCHECK``    0                                0                      0
   ``COMPLETE``  ``req_way``                      ``req_tracker``        written entry
   ``CLEARED``   ``req_way``                      0                      0
   ``RETRY``     hit, fill or victim way          0                      0
   ============  ===============================  =====================  =====================

The ``res_snp_`` fields and ``res_recall`` are 0 except for ``SNOOP``.

8. Reset, clocking and modes
============================

There is one clock, ``clk``. ``rst_n`` is asserted asynchronously and
deasserted through the two-flop ``reset_sync`` beside the west pin. The
synchronized reset reaches every unit through the same number of retiming
flops, so every unit leaves reset in the same cycle. There is one reset
domain. A reset stops and clears every unit, the bank initialization sweep
included, and the SRAM contents are not defined until the sweep ends.
In mission mode the slice leaves reset four cycles after ``rst_n`` is
deasserted, and the neighbours' port logic, which shares ``rst_n``, must
leave reset within seven.
No credit is returned on any port before the eighth rising edge after the
deassertion, by either side, so none is lost while its counter is still held
in reset (the Matara-DIR Interface Specification, credit rules).

With ``test_mode`` at 1 the synchronizer's output follows ``rst_n`` directly,
but the retiming flops remain, so every unit still enters and leaves reset
on a clock edge. Assertion takes effect as in mission mode, and the slice
leaves reset at the second rising edge after the deassertion. The slice's
own credits then start two cycles earlier than in mission mode, the one
exception to the credit rule above. ``test_mode`` may return to 0 from the
second rising edge after the deassertion, under the tester rule below,
because the synchronizer holds 1 from that edge. An earlier fall asserts the
reset again.

The timing modes are listed below.

.. table:: Timing modes

   ========  ========  ===========  =============  ================================
   Mode      Period    ``scan_en``  ``test_mode``  Use
   ========  ========  ===========  =============  ================================
   func      1.111 ns  0            0              mission mode
   shift     10 ns     1            1              scan shift
   ========  ========  ===========  =============  ================================

Every flop except the two of the reset synchronizer is a scan flop.
Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper with
``scan_en`` on their test enable.

The tester changes ``scan_en``, ``test_mode`` and ``rst_n`` just after a
rising edge of ``clk`` and at least one shift period (10 ns, nine mission
periods) before the next rising edge, on entry to shift mode and on the
return to mission mode alike. Capture is taken at the shift rate.

The timing exceptions inside ``clk`` and the grounds for each are listed
below. ``make check-exceptions`` proves the structural part of each on the
placed or final database of both levels, and reads the scan flop's function
from its Liberty view. The testbench fails a mission run in which
``scan_en`` or ``test_mode`` leaves 0 after the first reset (the
sparse-victim revision's testbench allows ``test_mode`` within a reset made
in test mode), and the scan shift simulation fails when a mode change comes
less than nine mission periods before the next rising edge.

.. table:: Timing exceptions

   ==========================================  =================  ==========================================================================
   Exception                                   Constraints        Grounds
   ==========================================  =================  ==========================================================================
   setup false path from ``scan_in``           flow, func         Each ``scan_in`` bit reaches only SI pins of SDFH flops (or a bank's
                                                                  ``scan_in`` pin), whose SE pins are driven by ``scan_en`` through
                                                                  buffers. The SDFH function reduces to D when SE is 0, so no value from
                                                                  ``scan_in`` reaches a flop in mission mode. Hold is kept.
   setup false path to ``scan_out``            flow, func         Each ``scan_out`` bit leaves an AND2 whose other input is ``scan_en``
                                                                  through buffers (or the bank's own gate), so it is 0 in mission mode
                                                                  and changes only in shift mode, which is timed at 10 ns.
   multicycle 9 (setup), 8 (hold) from         flow               ``scan_en`` reaches only SE pins, clock-gate test pins, the
   ``scan_en`` and ``test_mode``                                  ``scan_out`` gates and the banks' ``scan_en`` pins, and ``test_mode``
                                                                  only the reset bypass and the banks' ``test_mode`` pins. Both change
                                                                  only under the tester rule above. The sign-off modes hold them by case
                                                                  analysis.
   ``rst_n``: at most one period, no hold      flow, func, shift  ``rst_n`` reaches the asynchronous reset pins of the synchronizer and
                                                                  one input of the test-mode bypass. Assertion is asynchronous and the
                                                                  second flop resolves a release near an edge. In shift mode the bypass
                                                                  path has no hold check, and the tester rule above stands in for it.
   ==========================================  =================  ==========================================================================

9. Top pipeline
===============

9.1 Stages
----------

The top pipeline of an uncontended lookup is listed below, with the bank
stages of section 4 between edges 3 and 7.

.. table:: Top pipeline

   =====  ============  ==================================================================================
   Edge   Stage         Work
   =====  ============  ==================================================================================
   0      input         bank, set and lookup flag formed at the pins, flit registered as port buffer head
   1      decode        configuration packets aside, request queue
   2      north spine   one register stage for every bank, at equal depth
   3-7    bank          section 4
   8      south spine   one register stage for every bank's result
   9      dispatch      result buffer, tracker activation, conflict-queue entry
   10     format        response flit or multicast snoop flit
   11     output        flit registered at the ring or link pins
   =====  ============  ==================================================================================

The uncontended latency is therefore 11 cycles against the limit of 12. An
empty request queue and result buffer are passed through in the same cycle.

9.2 Ingress
-----------

Each ring request port has an 8-entry buffer, whose head register is the
port register. A flit that finds the buffer empty is registered straight into
the head, and any other into the seven entries behind it, so decode and the
request queues are driven from a register. Decode takes up to one flit
from each port a cycle, port 0 first, and appends each lookup to its bank's
8-entry request queue, or each configuration packet to the 4-entry
configuration queue. A flit that cannot be appended waits in its port
buffer, and the port's credit is returned when the flit leaves the buffer.
A lookup is held in its port buffer while the lookups in flight could fill
the conflict queue (section 5.4). Replays wait in a 2-entry replay queue for each
bank and are sent after completions and ahead of new lookups. A replay of a
``RETRY`` carries no awaited tracker (``req_replay`` 0).

A request queue sends its head to the bank while it holds at least two bank
request credits. Completions and clears for a bank are queued in a separate
4-entry queue, are sent ahead of lookups, and may use the last credit. A bank
whose buffer is full of lookups that wait on the stock can therefore always
take the completion that refills it.

9.3 Dispatch
------------

Each bank's results wait in a 6-entry result buffer. Dispatch takes at most
one result from each buffer a cycle, serving the banks round robin, and in
one cycle at most one ``SNOOP`` result, one ``BUSY`` or ``RETRY`` result,
and one result that needs a response from each bank. Room in the response
queue is judged after the previous cycle's releases. The result's credit is
returned to its bank when dispatch takes it.

9.4 Responses and snoops
------------------------

Response flits wait in an 8-entry response queue, which takes up to four
flits a cycle, and leave on response port 0, then port 1, while the port
holds a credit. Two lookups a cycle need exactly two responses a cycle, so
the response ports can afford no idle slot, and dispatch must be able to
queue more than two responses in a cycle to make up for cycles in which it
found fewer. Snoop flits wait in a 4-entry
snoop queue and leave on snoop port 0, then port 1, likewise. Dispatch takes
no result whose flit could not be queued.

10. Ordering
============

The outcomes below hold wherever requests meet on one address or resource.
Anything not listed here is free, and a testbench must not depend on it.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lookups of one set
     - Serialized in bank issue order. Each sees every effect of the other
       that was issued before it.
   * - Lookups of one bank arriving in one cycle
     - Port 0 is issued first.
   * - Lookups of different banks
     - The order is free.
   * - A lookup that returns ``RETRY``
     - It is replayed later, so a younger lookup of the same set may take
       effect first.
   * - A lookup that finds its way busy
     - ``BUSY``. It is replayed after the transaction that holds the way
       completes. The oldest waiter that is in the conflict queue when the
       completion is sent is served first. A waiter whose ``BUSY`` result
       is still on its way to the queue at that moment can be overtaken by
       a newer lookup (finding MC-2, open).
   * - A miss in a set with a recall in progress
     - Waits on the recall, and then hits the installed entry if its region
       is the one installed.
   * - Responses of different transactions
     - The order and the response port are free.
   * - Acks of one tracker
     - Any order, on either port, both in one cycle.
   * - Configuration packets
     - Handled one at a time in arrival order. A write takes effect for the
       lookups that issue at B0 after it, and its order against lookups
       already in flight is free.
   * - A ``GROUP_POP`` write and active trackers
     - Trackers activated before the write keep the old population for their
       expected count and for the acks they accept, and the ``CFG_ACK``
       waits for them. Trackers activated after it use the new one.

11. Floorplan
=============

11.1 Slice
----------

The slice is a 5:1 rectangle wedged between the ring stop to its north and
the link layer to its south. The four banks stand in a row from west to east
(``u_bank0`` to ``u_bank3``) with 10 um gaps, inside the 12 um channel
limit, and there is no top region between banks: the gaps are hard
placement blockages, which carry wires only. A north spine of 30 um
carries requests to the banks. The ingress, the request queues, the north
spine registers, the configuration decoder and the response generator are
fenced into it at mid-length, about 400 um wide, with the ring pins above
their port registers. With a 10 um spine the placer put the ingress in the
south spine, 130 um from its pins, and with the whole spine open it spread
each request queue toward its bank, so the flit from the port buffer
crossed 300 um in its decode cycle. The north spine registers drive the long
wires to the banks instead. A
south spine of about 40 um carries results back. The tracker pool, the
conflict queue, dispatch, the ack counter, the expected-count unit, the
snoop generator and the south spine registers are fenced into it at
mid-length, with the link pins below. The two register files (28 um tall)
stand at the two ends of the south spine, pins facing the middle. Left
free, the conflict queue's head logic drifted to the far west end of the
north spine and its release path crossed the slice three times. Banks 2
and 3 are placed MY.

A bank routes its signals on M2 to M6 up to the top of its macro row and
keep-out, and on M2 to M5 over its north band, where its M6 carries only
its supply straps (0.288 um wide, two in every 5.4 um). The top routes east
to west on M6 over the north band of each bank (about 21 um) between those
straps, and north to south on M7. The spines alone cannot carry the top's
east-west wires: at mid-length about 2,500 of them cross a column against
about 1,650 tracks in 20 um and 30 um spines (review finding DR-38). The
spines are therefore 30 um and 40 um, and the bank wider and lower at the
same area; with soft blockages in the gaps, the repair and hold buffers
filled the middle gap (942 cells) and the route stayed over there, so the
gaps are closed to cells. The register files
stood first back to back at mid-length, across the south spine's full
height, and left only M6 there for 789 wires against 374 tracks. ``clk``, ``rst_n`` and the
scan ports take the west edge from a quarter of its height up, above the
west register file, the ring ports the north edge and the link ports the
south edge, each within the span of the fence that holds the logic behind
them, so that every port register stands at its pin.

11.2 Bank
---------

Data flows through a bank from north to south. The eight macros stand in one
row across the middle, in four facing pairs (one MY beside one R0), so every
pin edge opens onto one of four vertical channels about 9.5 um wide and
42 um long. The north band holds the input registers, the set interlock and
the address drivers. The read data runs from the macro pins down the
channels into the south band, which holds the correction, compare, busy
table, victim choice, update, ECC encode, write queue and result registers.
The late change lands in the victim selector, whose registers stand in
the south band at about (78, 28) um. No separate density setting is
needed for it. The bank is placed at a density of 45%, and the band
around those registers (30 x 20 um) is 34.8% filled after placement and
38.4% after routing, which leaves about 370 um2 under filler cells
against about 55 um2 for 400 added cells (run 30). A partial placement
blockage over that band was tried, but the global placer counts its area
in every fence region too and stopped on the busy-table fence at 203%
(GPL-0301). The alternative arrangement, two rows of four with two
channels of about 50 um, is judged against this one at global route.

11.3 Sizes
----------

The outline is derived below from the planned cell counts, and then from
the placed bank, whose width sets the slice. ASAP7 cells of
this mix average about 0.135 um2.

.. table:: Outline derivation

   =================================  ================================
   Item                               Value
   =================================  ================================
   Bank standard cells                26,000 cells, about 3,500 um2
   Bank macros                        8 x 16.72 x 42.0 = 5,618 um2
   Bank core at 52% utilization       (3,500 + 5,618) / 0.52 = 17,535 um2
   Bank outline, planned              about 172 x 102 um
   Macro row width                    8 x 16.72 + 4 x 9.5 = 171.8 um
   Bank outline, placed (run 17)      187.0 x 103.95 um (25,800 cells at 52%)
   Bank outline, taller spines        202.34 x 96.12 um, same core area
   Slice width                        4 x 202.34 + 3 x 10 = 839.35 um
   Slice height                       30 + 96.12 + 40 = 166.12 um
   Slice aspect ratio                 839.35 / 166.12 = 5.05
   =================================  ================================

The top's own area is set by the outline, the register files' height and the
spines' wiring, so its utilization is low, about 10%.

The top was first planned at about 18,000 cells and holds about 48,000. Its
size is derived below by unit, from the RTL's parameters in ``dir_pkg`` and
from the flow's own synthesis run once more with every module kept as a
block of its own, so that each module's cells can be counted. That run has
the flat run's front end, cell flavours (LVT and RVT, SLVT barred), barred
cells and ABC clock period of 1,111 ps. Constants and inverters are not
folded across the kept boundaries, so its total of 51,067 cells is about 7%
above the flat synthesis (47,820) that the flow builds from. The flops of
each unit follow from the entries and widths of its storage, and the rest
of its flops are pointers, counters and valid bits. Each unit's cells
include its buffers (3,667 in all).

.. table:: Top size by unit (``TRACKERS`` = 32)

   ===================================  =======================================  ======  ======
   Unit                                 Storage (entries x bits)                 Flops   Cells
   ===================================  =======================================  ======  ======
   Ring port buffers                    2 x 8 x 69                               1,134   3,324
   Decode and in-flight count           7                                        7       246
   Bank request queues                  4 x (8 x 62 + 2 x 71 + 4 x 75)           3,836   12,856
   Request selection and bank credits   4 x 6                                    24      2,148
   Configuration queue                  4 x 42                                   175     738
   Configuration decoder                16 x 3 populations, packet, response     172     1,098
   North spine registers                4 x 137                                  548     1,112
   South spine registers                4 x 129                                  516     1,136
   Result buffers                       4 x 6 x 75                               1,840   6,104
   Snoop side buffers                   4 x 3 x 52                               648     1,912
   Dispatch slots and arbitration       122 + 73 + 5 x 67                        594     2,735
   Response queue and generator         8 x 66, two 66-bit output registers      686     4,081
   Snoop queue and generator            4 x 95, two 95-bit output registers      593     2,414
   Trackers, payload and completions    32 x 13, completion record of 75         534     3,944
   Expected count                       16 x 3 populations, two stages           104     843
   Ack counters                         32 x 12                                  426     3,222
   Conflict-queue tags and replay       64 x 11, replay record of 71             829     3,119
   Reset registers and top              10                                       10      35
   Total                                                                         12,676  51,067
   ===================================  =======================================  ======  ======

A tracker holds 13 flops in the pool (the allocated, active, done, waiters
and population-drain flags, its generation, bank, opcode and line) and 12
in the ack counter (a 9-bit count and the counting, epoch and finished
flags). Its payload word stays in the tracker register file.

From synthesis to placement the top's count changes as listed below. The
floorplan removes the buffers of synthesis, and the port buffers, tie cells
and repair buffers of placement take their place. Run 33 was built before
the RTL change of section 16, so the buffers it added are known only
approximately.

.. table:: Top cells from synthesis to placement

   ================================================  =====================================
   Step                                              Cells
   ================================================  =====================================
   Flat synthesis                                    47,820
   Flops, clock gates, inverters, buffers, ties      12,641, 188, 6,688, 3,409, 2
   Without buffers and ties (sign-off size count)    44,409
   Scan replacement (SDFH for DFFHQN, one for one)   none added, about 920 um2 more area
   Buffers and ties of floorplan and placement       48,812 - 44,409, about 4,400
   Placed (run 33, taps aside)                       48,812
   Hold buffers after the clock tree (run 39)        4,726, not in the placed count
   ================================================  =====================================

The top's planned size is therefore about 48,000 synthesized cells and
49,000 placed, and the slice's about 4 x 26,000 + 49,000 = 153,000 placed
cells. The difference from the first plan of 18,000 lies in the queues that
are kept in flops. The port buffers, the bank request queues, the
configuration queue, the result and snoop side buffers and the response and
snoop queues hold 8,356 bits, and their units take 31,429 of the 51,067
cells. A queue bit costs about 3.4 cells, because the flops that synthesis
may use have an inverted output alone (DFFHQN, and SDFH after scan
replacement), so most flops drive an inverter, and each bit also takes its
share of the read multiplexer. Without those units the top comes to about
19,600 cells in the count above, near the first plan. Their depths are
those of sections 9.2 to 9.4. The trackers with their ack counters take
7,166 cells, and the tracker count changes the top by about 170 cells a
tracker (section 14.3).

12. Power grid
==============

Each bank has M1 rails, M5 and M6 straps with its supply pins on M6, and
macro grids on M5 over the SRAMs' M4 rails. Over the north band the bank's
abstract keeps no obstruction on M6, since only the supply pins stand
there. The top adds M7 straps that join
the bank pins and form the slice's supply pins. The static drop budget of
3% per rail is shared out as 1.5% inside each bank and 1.5% in the top,
since the drops of the two levels add. Each SRAM is counted at 2.5 mW.

13. Clock structure
===================

The clock enters at the west pin and runs on a balanced trunk in the north
spine to a tap at each bank's clock pin and at the mid-length top logic. The
top tree is balanced to the banks' insertion delay as their timing models
give it. SRAM clock pins hang on the register tree of their level, not on a
separate macro tree, so the macros are clocked with the flops that feed
them.

The top's trunk is drawn by the flow (``slice_clock_trunk.tcl``). A
BUFx12 at the west pin drives four stages of about 105 um along the north
spine to the middle of the slice. From there equal runs of matched BUFx12
buffers, on a rule of double spacing, with three times the minimum
width on M6 and M7 (an odd multiple, which the kit's width rules on
those layers require) and double width below them until the detailed
route, which draws them at each layer's own width since every layer is
rect-only, reach a point above each
bank's clock pin, at a quarter and three quarters of each half. Each point
drives the bank's tap and one spine buffer, which feeds the taps of the
spine quarters above and below that bank. The spines are cut in quarters
midway between the bank pins, and each quarter has one tap for its free
registers and one for its clock gates. The tree builder then builds only
the leaves below the taps and the gated nets. Each bank's clock pin hangs
on its own tap. Each spine tap is padded with BUFx12 buffers, and trimmed
by swapping pads to their RVT twins, until its registers arrive one bank
insertion delay (the mean of the view's minimum and maximum clock tree
paths, 262 ps at SS) after the bank pins. The register files take a chain
of buffers from the tap of their end quarter.

In the bank, a leaf net whose flops span more than 25 um is split at its
widest gap. After the tree is built, its gated and free branches are
brought to one target latency, the 75th percentile of the free tree's
flop arrivals at SS, by delay buffers at the inputs of early gates and
leaves and by moving late ones up the tree (``bank_clock_balance.tcl``).
The SRAMs are clocked 50 ps ahead of that target, their hold requirement,
where their input setup allows it, so that their inputs need few hold
buffers. On run 27's placement this cut the hold buffers at global route
from 5,307 to 1,415 (trial, ``runs/bank_clock_balance.rst``).

Clock wires are modelled at M5's resistance when the trees are built and
timed, and both levels route their clock nets on M4 and above, where that
model holds. Routed from M2 up, the slice's clock came out about 120 ps
later at its registers than the model had it.

The tree builder's own tree, grown from the west pin with each bank hung
afterwards on the nearest early net, left bank 3 about 150 ps after its
target (157 ps on the taller outline) and the port registers 79.6 ps
apart at sign-off (run 45). On run 46's placement the drawn trunk brought
every bank within 4.6 ps of its target at SS and 8.7 ps at FF after the
tree, and the port registers within 22.6 ps of their mean (trial,
``runs/slice_clock_trunk.rst``).

14. Budgets
===========

14.1 Timing
-----------

The timing budgets are listed below.

.. table:: Timing budgets

   =================================  ==========================================================
   Budget                             Value
   =================================  ==========================================================
   Setup                              1.111 ns at SS 0.63 V 100 C, 33 ps uncertainty, 5% OCV
   Macros                             typical view only, 10% derate
   Hold                               FF corner, 8 ps uncertainty
   North ports (``ring_``)            445 ps input and output delay
   South ports (``link_``)            555 ps input and output delay
   Bank ports                         778 ps (70%) to the top side, 333 ps to the bank side
   Scan shift                         10 ns
   =================================  ==========================================================

Every bank port is registered within 10 um of its pin, so the bank side of
its budget holds one short wire. The top side holds the spine register's
clock-to-output and up to 350 um of spine wire, from mid-length to an end
bank, within 778 ps.

14.2 Latency
------------

The uncontended latency is the sum of the stages of sections 4 and 9: three
top cycles before the bank (input, decode, north spine), five bank cycles
(B0, SRAM, B2, B3, B4) and three top cycles after it (south spine, dispatch,
format), ending at the output register on edge 11. The limit is 12 cycles,
so a change that adds a stage must take one out elsewhere.

14.3 Throughput
---------------

At two lookups per cycle each bank takes 0.5 lookups a cycle and reads in
one cycle of two. The other half of the cycles carries the write queue, so
the request mix must write in well under half of all cycles. Evenly spread
requests mean that every bank takes exactly two of each eight consecutive
requests, in random order within the eight. The rate is promised for the
mix of the sustained workload, which in every 16 lookups of a bank holds 8
hits that change nothing apart from nru bits, 4 that add a sharer group, one
snoop of an owner, one snoop of sharers, one miss in a full set and one
``EVICT`` that changes nothing.

The testbench's sustained workload measures 2,000 lookups per 1000 cycles,
exactly the limit, and its run with a uniformly random bank choice 1,909.
Both were run on the RTL with ``TRACKERS`` at 32 and, on a copy, at 24,
the low end of its accepted range, with the same testbench and cases. The
figures and the synthesized sizes at both settings are listed below.

.. table:: Rates and size against the tracker count

   ==================================================  ===========  ===========
   Figure                                              32 trackers  24 trackers
   ==================================================  ===========  ===========
   Workload, lookups per 1000 cycles (at least 2,000)  2,000        1,998
   Workload, cycles for the 3,000 measured lookups     1,500        1,501
   Workload, cycles stalled on request credits         0            1
   Random bank choice, lookups per 1000 cycles         1,909        1,909
   Top, synthesized cells (flat)                       47,820       46,480
   Top, cells without buffers and ties                 44,409       43,149
   Top, flops                                          12,641       12,441
   Bank, synthesized cells                             24,177       24,305
   ==================================================  ===========  ===========

``TRACKERS`` stays at 32 because at 24 the sustained workload falls below
two lookups per cycle. Three trackers wait in each bank's stock while the
pool has free trackers (section 5.3), so the stocks begin to drain once 12
transactions are in progress at 24, against 20 at 32. At 24 the testbench
found no request credit for a lookup once in the measured window, and that
stall was not traced further. Going to 24 saves 1,340 cells in the top
(2.8%), in the tracker pool, the ack counters and the conflict
queue's release test. Each bank's busy table loses eight entries (160
flops), but the bank's synthesized count did not fall, because the mapper
used 941 more inverters. The tracker count therefore moves the slice's
synthesized size by less than 1%, and the queues of section 11.3 set it.

14.4 Other limits
-----------------

The other limits are listed below.

.. table:: Other limits

   =================================  ==========================================================
   Limit                              Value
   =================================  ==========================================================
   SLVT cells                         at most 25% of the cells at each level
   Bank utilization                   52% of the bank's core
   Channels between banks             at most 12 um
   Routing layers                     banks to M6 (M5 over the north band), top to M7
   Static IR drop                     1.5% in each bank and 1.5% in the top, 3% in all
   SRAM power for IR analysis         2.5 mW per macro
   Acks                               at most 256 a tracker, two a cycle
   =================================  ==========================================================

15. Protocol model checks
=========================

15.1 Models and runs
--------------------

The protocol is checked with two Murphi models before its RTL is trusted.
The message model (``model/dir_msg.m``) holds one bank and one set, two
agents alone in groups 0 and 1, two trackers and the agents' caches. Its
bank decides each lookup in one step by the rules of sections 3, 5 and 6,
and requests, responses, snoops and acks travel as unordered messages. The
pipeline model (``model/dir_pipe.m``) clocks one bank through B0 to B4 with
the request buffer, the write queue, the B4 register, the busy table and the
tracker stock, and compares the words that every lookup decides on in B3
with a reference copy updated in issue order.

``make model`` compiles the verifiers with ``cc -O2 -mcx16 -pthread`` and
runs them on eight threads. ``make -f model/Makefile.model model-findings``
runs every finding of section 15.2 again with its correction switched off
and passes only if each counterexample is still found. The runs are listed
below.

.. table:: Model runs

   ==============  ===============================================  ===========  ========  ===========================
   Run             Size                                             States       Time      Deadlock check
   ==============  ===============================================  ===========  ========  ===========================
   msg_one_way     1 way, 2 regions, 2 lines, live populations      2,910,924    106 s     liveness and stuck states
   msg_two_ways    2 ways, 3 regions, 1 line                        15,491,312   84 s      drain and stuck states
   pipe_one_way    1 way, 2 regions, set 1 as traffic               45,459,760   203 s     stuttering states
   pipe_two_ways   2 ways, 2 regions, bounded to 22 cycles          about 6.5 M  34 s      stuttering states
   ==============  ===============================================  ===========  ========  ===========================

The bounded run explores on eight threads, so the states that it reaches
within 22 cycles, and their count, vary from run to run. All four runs pass
with the corrections of section 15.2. The message model checks ownership
(an exclusive copy is the only copy and belongs to the entry's owner),
coverage (every held line is present in its entry for the holder's group
or owner), order (a response leaves only after every ack of its transaction,
and no newer request is served on a way owed to the oldest waiter) and that
every request is answered. The pipeline model checks that every lookup sees
every older update, that no update is lost, that the busy table names each
tracker and each way once, that the write queue never overflows, and that
the bank never stops.

15.2 Findings
-------------

The protocol as first specified fails in the eight cases below. Each
correction is checked in the models. Which corrections the RTL and the
testbench already carry is stated in the Matara-DIR Design Review (rows
DR-24 to DR-31), and the rest are open.

.. table:: Findings

   ====  ========  ===============================================================  ===================================
   ID    Severity  Failing case                                                     Correction
   ====  ========  ===============================================================  ===================================
   MC-1  high      A snoop overtakes an earlier grant and the agent keeps the line  agent rule, request named in snoop
   MC-2  medium    A waiter still in the result path gets no reservation            bank marks busy entries it refuses
   MC-3  medium    The oldest waiter's replay gets ``RETRY`` and loses its place    tracker handed over to the waiter
   MC-4  high      A reserved entry outlives its tracker, which is stamped again    tracker handed over to the waiter
   MC-5  high      A waiter's tracker wraps to the same generation and idles        release on an idle tracker
   MC-6  high      A lookup waiting for the stock blocks the completions behind it  lookups never wait for the stock
   MC-7  medium    The write queue takes one update more than its depth             hold lookups one entry earlier
   MC-8  low       A dropped nru-only update is still forwarded from B4             dropped updates are not forwarded
   ====  ========  ===============================================================  ===================================

In the stimuli below, regions A and B share one set of one bank, agent ``a``
is in group 0 and agent ``b`` in group 1, and a set of one way is obtained
with ``WAY_EN`` = 0x01 in a slice whose set is still invalid.

**MC-1.** Agent ``b`` sends ``RD_S`` to line 1 of B, and the miss fills way
0 with ``GRANT_S``, which the ring model holds back. Agent ``a`` sends
``RD_S`` to A, and the miss recalls B with a snoop of group 1 for line 1.
The link model delivers that snoop to agent ``b`` before the held grant, so
agent ``b`` acks with nothing held and then installs line 1 of B from the
grant. The completion installs A, and agent ``b`` holds a line that no entry
covers. The same race breaks ownership when the late grant is ``GRANT_E``.
The slice cannot prevent it, because grants and snoops use different
networks. The correction is an agent rule with two snoop fields. The snoop
flit carries the requesting agent in bits 82:77 and its transaction number
in bits 98:83. An agent that receives a snoop for a line on which it has
``RD_S`` or ``RD_X`` outstanding, with ``req`` and ``txn`` other than that
request's, acks it at once and discards the later grant, keeping no copy,
which is what the model's agent does. A snoop whose ``req`` and ``txn`` are
that request's leaves the request alone. An agent also sends no request for
a line until the ``EVICT_OK`` of that line has arrived. These rules now stand in the agent
rules of the Matara-DIR Interface Specification, and the slice sends both
fields.

**MC-2.** Agent ``b`` fills B with ``RD_S`` and then sends ``RD_S`` to A,
which recalls B with tracker T. Agent ``a`` sends ``RD_S`` to B, which
reaches B3 after the recall and gets ``BUSY`` on T. Agent ``b`` acks at once,
and T's completion is sent while the ``BUSY`` result is still in the result
buffer, so ``req_waiters`` is 0 and the entry is cleared. Agent ``b`` then
sends ``RD_S`` to line 1 of A, which is served before agent ``a``'s replay.
The correction moves the decision into the bank. A busy entry gets a
``waited`` flag when the bank returns ``BUSY`` on it, and a completion
reserves its entry when the flag is set, so ``req_waiters`` is not needed.

**MC-3.** Agent ``b`` holds A, whose recall by agent ``a`` with tracker T1
empties the bank's stock. Agent ``b`` sends ``RD_S`` to A, gets ``BUSY`` on
T1, and T1's completion reserves the way for it. Before the pool grants the
bank a tracker, agent ``b``'s replay misses, needs a recall and gets
``RETRY``, which clears the reservation. Agent ``a`` then sends ``RD_S`` to
line 0 of B, which hits and is served first.

**MC-4.** Agent ``b`` fills B and upgrades it with ``RD_X`` (tracker T0). A
lookup of another set in the same bank needs a snoop (tracker T1). Agent
``a`` sends ``RD_S`` to B and gets ``BUSY`` on T0. Both trackers complete,
T0's entry is reserved for agent ``a``, and T0 is freed and granted back to
the stock. Before agent ``a``'s replay, a second snooping lookup of the
other set is stamped with T0, so the busy table names T0 twice. A table of
``TRACKERS`` entries can then overflow, and a table indexed by tracker loses
the reservation. The correction for MC-3 and MC-4 hands the tracker over.
A completion that reserves its entry keeps its tracker out of the pool,
although its response is sent and its generation advances. The first replay
that waits on the reservation clears it, and if it needs snoops it is
stamped with that tracker at its new generation instead of from the stock.
Otherwise its result returns the tracker to the pool. A result therefore
needs one more bit, which tells the top that a ``COMPLETE`` keeps its
tracker and that a replay's result returns or takes over the held tracker.

**MC-5.** The head of the conflict queue waits on a tracker whose acks the
link model holds back. Behind it, a lookup waits on tracker T at generation
g. T completes and is used again until its generation is g once more (four
uses with two generation bits), and then sits in a stock while traffic
stops. The queue releases a waiter only when the tracker's generation
differs, so the waiter and every entry behind it stay queued for ever once
the head's acks arrive. The correction releases a waiter when its tracker
is at another generation or is not active (free, in a stock or held).

**MC-6.** Agent ``b`` fills B and upgrades it with ``RD_X`` (tracker T0), and
a lookup of another set needs a snoop (tracker T1), which empties the stock
while the pool has no free tracker. Agent ``a`` sends ``RD_S`` to B, which
waits in B0 for the stock. The acks of both trackers then arrive, and their
completions wait in the request buffer behind that lookup, or cannot enter
it, so no tracker is ever freed. With ``TRACKERS`` = 32 this happens as soon
as every tracker is active and each bank has a lookup at the head of its
buffer. The correction deletes issue rule 3 of section 4.2. A lookup issues
with an empty stock, and one that needs a tracker at B4 gets ``RETRY``, as
specified. The conflict queue should hold a ``RETRY`` until the pool has
granted its bank a tracker, so that it does not circle through the bank.

**MC-7.** Two sets of one bank receive updating operations on alternate
cycles, such as completions and lookups that fill a way or invalidate an
owned line, so that every macro cycle is a read. The write queue fills, but
B0 sees it full only one cycle before the macro cycle that it frees, while
B4 adds one update in every cycle. The queue then takes one entry more than
its depth (a fifth entry in the slice). The correction holds a lookup while
the queue holds three entries or more.

**MC-8.** With two ways, agent ``b`` fills B in way 0 and upgrades it with
``RD_X``, and agent ``a`` fills A in way 1, which sets the nru bit of way 0.
The completion writes way 0 with nru 0. Agent ``a`` repeats ``RD_S`` to A,
which changes only the nru bit of way 0 and is dropped because the write
queue is not empty. The B4 register still holds it, and a lookup of the set
two cycles later decides on an nru bit that the macros never receive.
Section 4.3 states that every B4 update enters the write queue, which
section 4.4 contradicts for nru-only updates. The correction clears the
B4 register's way mask when its update is dropped.

15.3 Decisions
--------------

The models had to decide the points below, which the specification does
not state.

- Grants, snoops, acks and requests travel unordered, and bank results
  reach dispatch in issue order.
- Each agent has at most one request outstanding and sends ``EVICT`` only
  for a line that it holds. Agents may also drop lines without ``EVICT``.
- A completion finds its busy entry by tracker and generation among entries
  that are not reserved. A replay clears the reserved entry of its set that
  matches its awaited tracker and generation. A reserved entry keeps its
  recall flag.
- A replay after ``RETRY`` waits on no tracker, so no reservation exempts
  it.
- The B4 register holds a set, a way mask and the words that its update
  wrote, not the whole set.
- B0 decides whether the macros read or write one cycle ahead, so a write
  uses the macros in the cycle after B0 issued no lookup.
- The write queue takes a new entry in the same edge in which its oldest
  entry leaves. "The queue is empty" for an nru-only update means the queue
  as registered when the update is in B4.
- ``req_waiters``, as first specified, is decided when the top sends the
  completion.
- A ``GROUP_POP`` write takes an agent offline only when the agent holds no
  line and has no request outstanding, and the agent acks snoops until the
  write's ``CFG_ACK``.
- The pool grants its lowest free tracker.

15.4 What the models leave out
------------------------------

The message model leaves out regions of four lines (it uses two, and one in
the two-way run), generations of two bits (it uses one, so that they wrap
sooner), more than one request in an agent, acks in flight apart from their
snoop, correctable and uncorrectable words, clears, way enables, nru bits
(a victim is the lowest valid way that is not busy), live populations above
1, and the ingress queues, credits and timing of the top. Its two-way run
also leaves out live population writes and silent drops, and replaces the
liveness proof, which would take too long at that size, by a stuck-state
check after the agents stop.

The pipeline model leaves out a write queue of four entries and a request
buffer of six (it uses two of each, with the write-queue rule scaled to the
depth), more than two lookups outstanding, regions of more than one line,
agents' caches, and a result path with credits and delay (the top takes each
result in the cycle in which it leaves B4, and acks arrive as one event). It
holds a ``RETRY`` until the stock is refilled, and leaves out correctable and
uncorrectable words, scrub, clears, way enables, configuration and the
initialization sweep. Its deadlock check is rumur's stuttering detection,
because a liveness proof would take too long. The correction of MC-7 was
checked in a separate run with three lookups outstanding, which reached no
overflow in 48,422,997 states within 17 cycles, the depth of the
counterexample.

16. Design freeze
=================

The RTL is frozen at commit 9042cbd, the revision that every run from run 14
on was built from. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and is listed with that reason
in the design review table. Coverage has run in continuous integration since
the freeze. The slice outline that the floorplan gave at 52% bank
utilization is listed below, for the limits' die area goal.

.. table:: Slice outline at the freeze, and after review finding DR-38

   ===============  ======================  ======================
   Item             At the freeze           30 um and 40 um spines
   ===============  ======================  ======================
   Die width        780.19 um               841.54 um
   Die height       156.06 um               168.21 um
   Die area         121,757 um2             141,555 um2
   Aspect ratio     5.00 : 1                5.00 : 1
   ===============  ======================  ======================

One RTL change has been made since the freeze: the north spine keeps each
bank's register of the grant and configuration fields, and the top keeps
each bank's reset register and each spine's reset stage, which synthesis
had merged into one for all four banks (review finding DR-39, from the
flat timing and the clocks check of run 45). A second mends three faults
found at the slice's ports after release 1.0 (review findings DR-61 to
DR-63): the response and snoop credit counters hold 255 credits, port 1
of the ingress is taken on its own room tests, and the bank's B4 reads a
copy of the busy-table fields that a stamp at the B3/B4 edge replaced.
That change adds about 4% to the bank's synthesized cells, which would
size a bank of 202.99 x 96.66 um at 52%; the bank is held in the frozen
core of 200.178 x 93.96 um instead, an estimated 52.5% before the tree's
hold buffers.

The outline changed after the freeze, with no RTL change: the top's
global route did not converge with 20 um and 30 um spines (review finding
DR-38), and the spines are now 30 um and 40 um with a wider, lower bank
of the same area (202.34 x 96.12 um), 16% more die area. The second
column is the floorplan of the flow from then on.

17. Sparse-victim revision
==========================

The slice ships in two revisions. The base revision is ``dir_slice`` with
four copies of ``dir_bank``. The sparse-victim revision is ``dir_slice_eco``
with four copies of ``dir_bank_eco``, which is made by a functional ECO on
the base bank's routed database. The two revisions have the same ports,
pins, outline and pipeline, and everything in sections 1 to 16 holds for
both, except the victim choice of rule 4 (section 3.2) and bit 1 of
``BANK_CTRL``, which are specified here. A victim that holds at most one
present line needs at most one line recalled, so its recall sends a
smaller snoop and expects fewer acks.

17.1 Victim rule
----------------

The candidates of rule 4 are the enabled ways of the set that are valid,
not poisoned and not busy for the lookup. The NRU candidates are the
candidates whose nru bit is 1. With ``SPARSE`` set, the victim is the lowest
NRU candidate whose entry holds at most one present line. When no NRU
candidate holds at most one present line, the base rule applies unchanged:
the victim is the lowest NRU candidate, or the lowest candidate when no
candidate has nru 1. The rest of rule 4 (the recall of the victim's present
lines, the ``SNOOP`` result with the recall flag, and the final entry) is
the same in both revisions.

The victim that the revision chooses in each case is listed below.

.. table:: Victim choice with SPARSE set

   ====================================================  ========================================
   Candidates of the set                                 Victim
   ====================================================  ========================================
   One or more NRU candidates hold at most one line      lowest such NRU candidate
   NRU candidates exist, and each holds two or more      lowest NRU candidate (base rule)
   No candidate has nru 1                                lowest candidate (base rule)
   No candidate                                          none, rule 5 applies (``BUSY``)
   ====================================================  ========================================

The preference applies among NRU candidates only. A candidate with nru 0 is
never preferred for its present lines, even when no NRU candidate exists.
Ties between qualifying ways go to the lowest way number.

A fill and a completion write their way with nru 0 (section 3.3), so an
entry that a miss has just installed, which holds one line, is not an NRU
candidate. It becomes one only when a later fill or ``DONE`` hit in another
way of the set finds no other way with nru 1 and sets the nru bits of the
rest. The rule therefore does not evict a fresh one-line entry ahead of
the older entries of its set.

With ``SPARSE`` clear, rule 4 is exactly the base rule, and the bank gives
the same result, writes and timing as the base revision for every
operation. ``BANK_CTRL`` then also reads as it does in the base revision.

17.2 Present lines
------------------

The present lines of a way are the bits set in the present field (entry
bits 33:30) of its entry as B3 sees it: the word read from the SRAM and
corrected in B2, or the word that replaces it by forwarding from the write
queue in B2 or from the B4 register in B3 (section 4.3). The count
therefore includes every line added or dropped by the older operations on
the set. A way holds at most one present line when zero or one of the four
bits is set. A valid entry always holds at least one present line
(section 2.1), so a count of zero does not arise in operation. A valid word
with an empty present field would count as holding at most one line.

The bank tests the present field of the B2 register's word and of the B4
register's word of each way separately, and the forwarding select of
section 4.3 picks one of the two results. This gives the same result as a
test of the forwarded word, and keeps the test off the path through the
forwarding select.

17.3 Cases decided before the victim
------------------------------------

The victim rule is reached only by an ``RD_S`` or ``RD_X`` miss for which
rules 1 to 3 do not apply. The cases that meet the rule, and how each is
decided, are listed below. All of them are decided as in the base revision.

.. table:: Cases around the victim rule

   ==========================================  ======================================================================
   Case                                        Outcome with SPARSE set
   ==========================================  ======================================================================
   The lookup hits                             hit rules of section 3.2; no victim is chosen
   ``EVICT`` miss                              ``EVICT_OK``; no victim is chosen
   A way of the set is poisoned                rule 1, ``MCHECK``, whatever the way's enable, nru or present lines
   The set holds a recall in progress          rule 2, ``BUSY`` on that recall's tracker
   An enabled way is invalid and not busy      rule 3, the lowest such way is filled (state 3 counts as invalid)
   A way is busy for the lookup                not a candidate, whatever its nru and present lines (section 5.2)
   A way is disabled in ``WAY_EN``             not a candidate; it still hits
   Every enabled way is busy                   rule 5, ``BUSY`` on the tracker of the lowest busy enabled way
   The tracker stock is empty at B4            ``RETRY``, with ``res_way`` the victim chosen by this rule
   ==========================================  ======================================================================

A replay is exempt from the reserved entry that it waits on (section 5.2),
so that way is a candidate for it and is judged by its nru bit and present
lines like any other. The sparse rule can therefore send the replay to
another way and leave the reserved way unchosen. The reservation is
released by the rule of section 5.2, which does not depend on the victim:
the replay clears the reserved entry of its awaited tracker in its set at
its B4, whatever its outcome. The state of the reserved way after the
replay's B4 is listed below by outcome.

.. table:: Reserved way after the replay

   ====================================  ================================================================
   Outcome of the replay                 Reserved way after the replay's B4
   ====================================  ================================================================
   ``SNOOP`` in another way              free, so the next lookup of the way proceeds
   ``SNOOP`` in the reserved way         busy on the replay's own tracker, as for any new snoop or recall
   ``DONE``, ``EVICT_OK`` or ``MCHECK``  free
   ``BUSY`` or ``RETRY``                 free, and the replay is queued again with no reservation
   ====================================  ================================================================

A lookup that returns ``BUSY`` or ``RETRY`` decides again when it is
replayed, with the rule in force at its replay's B3.

17.4 Enable bit
---------------

The rule is enabled by ``SPARSE``, bit 1 of each bank's ``BANK_CTRL``
register, which is reached on the existing configuration path and the
bank's existing ``cfg_`` port. Each bank has its own bit. The register's
address, bits, reset values and write rules, the effect of a write of 0x01
included, are defined in the Matara-DIR Interface Specification, section 3
(Configuration registers), and are not repeated here. ``SPARSE`` is set by
the bank's synchronous reset, as the bank's other configuration bits are
reset, so every reset of the slice sets it.

The ``CFG_ACK`` of a ``BANK_CTRL`` write carries the data byte as written,
reserved bits included, and not the value that the register keeps. A
write of 0xFE is therefore answered with 0xFE, and a read that follows
returns 0x02.

Bit 1 tells software which revision it runs on. A read of ``BANK_CTRL``
alone (0x02 in the sparse-victim revision, 0x00 in the base) tells it only
until the first ``BANK_CTRL`` write after reset. At any time, a write with
bit 1 set followed by a read tells it: bit 1 then reads 1 in the
sparse-victim revision, and 0 in the base revision, where the bit is
reserved.

17.5 A write under traffic
--------------------------

The bank never holds a lookup for a configuration write. A ``BANK_CTRL``
write is registered at the bank's configuration port at edge ``c``, and
``SPARSE`` takes the new value at edge ``c + 1``. The victim choice reads
``SPARSE`` in B3, in the cycle that ends at the lookup's B3 edge, so a
lookup decides with the value that ``SPARSE`` holds after the edge that
registers it into B2. It uses the new value when that edge is ``c + 1`` or
later, and the old value when it is ``c`` or earlier. A lookup that the
issue rules of section 4.2 hold reaches B2 two edges after it issues,
however long it was held. The value that each lookup in the pipeline uses
is listed below by where the lookup stands at edge ``c + 1``.

.. table:: Value of SPARSE used by a lookup

   ==============================================================  =========
   Lookup at edge ``c + 1``                                         Value
   ==============================================================  =========
   In the request buffer, held or not, or registered into B0 or    new
   the SRAM stage
   Registered into B2                                              new
   Registered into B3, B4 or beyond                                old
   ==============================================================  =========

At the slice's ports the order of a configuration write against lookups
already in flight stays free (section 10). The write reaches the bank two
edges after the configuration decoder sends it and answers it, so a lookup
whose request reaches the slice after the write's ``CFG_ACK`` has left
always uses the new value.

17.6 Protocol models
--------------------

The Murphi models of section 15 are not changed for this revision,
because at their sizes the sparse rule chooses the same victim as the base
rule in every state. The message model's one-way run has a single way. Its
two-way run and both pipeline runs hold regions of one line, so every valid
entry holds exactly one present line, every NRU candidate qualifies, and
the rule reduces to the base rule as each model implements it (section
15.4). The runs of section 15.1 therefore cover the sparse-victim revision
as they cover the base revision.

This leaves a weakness. No modelled state has a victim that the two rules
choose differently, so the claim that ownership, data, order and deadlock
do not depend on which candidate is recalled rests on reasoning alone:
every candidate is a valid, unpoisoned way that is not busy for the
lookup, and its recall, busy entry and completion are the same whichever
candidate it is. Only the testbench's runs exercise a victim that the
sparse rule changes.
