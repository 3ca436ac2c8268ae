=====================================
Matara-DIR Interface Specification
=====================================

The directory slice ``dir_slice`` has one clock, one reset, four flit ports
toward the ring stop on its north edge, four flit ports toward the link layer
on its south edge, and its test ports on the west edge. Every register,
response and snoop that a verification environment can observe is defined
here. Behaviour behind the ports is defined in the Matara-DIR Design
Specification.

1. Conventions
==============

All ports are synchronous to the rising edge of ``clk``. A signal is asserted
when it is 1. Bit 0 is the least significant bit of every field. Reserved
flit bits are driven 0 and ignored on input. A cycle is one period of ``clk``
(1.111 ns in mission mode).

The agent number ``a`` (0 to 63) of a caching agent places it in group
``a[5:2]``. The system physical address ``PA`` has 46 bits. The following
names are used throughout.

.. table:: Address fields

   ==========  ==========================================  ===================================================
   Name        Bits                                        Meaning
   ==========  ==========================================  ===================================================
   line addr   ``PA[45:6]``                                64-byte line address carried by flits
   line        ``PA[7:6]``                                 line within its region
   R           ``PA[45:8]``                                38-bit region address
   slice       ``R[4:0]``                                  slice of the processor, the same for every region here
   tag         ``R[37:10]``                                28-bit tag
   set         ``R[9:2] ^ R[17:10]``                       set index within the bank
   bank        ``R[1:0] ^ R[3:2] ^ R[6:5] ^ fold(tag)``    bank number 0 to 3
   ==========  ==========================================  ===================================================

Here ``fold(tag)`` is the XOR of the 14 two-bit fields of the tag.

2. Slice ports
==============

2.1 Port list
-------------

The slice ports are listed below by edge. ``N`` is the number of scan chains
(20: four in each bank and four in the top).

.. table:: Slice ports

   ======================  =====  =====  =====  ==========================================
   Port                    Dir    Width  Edge   Description
   ======================  =====  =====  =====  ==========================================
   ``clk``                 in     1      west   core clock
   ``rst_n``               in     1      west   asynchronous reset, active low
   ``scan_en``             in     1      west   scan shift enable
   ``test_mode``           in     1      west   test mode, 0 in mission mode
   ``scan_in``             in     20     west   scan chain inputs
   ``scan_out``            out    20     west   scan chain outputs
   ``ring_req0_valid``     in     1      north  request flit valid, port 0
   ``ring_req0_flit``      in     96     north  request flit, port 0
   ``ring_req0_credit``    out    1      north  request buffer credit, port 0
   ``ring_req1_valid``     in     1      north  request flit valid, port 1
   ``ring_req1_flit``      in     96     north  request flit, port 1
   ``ring_req1_credit``    out    1      north  request buffer credit, port 1
   ``ring_rsp0_valid``     out    1      north  response flit valid, port 0
   ``ring_rsp0_flit``      out    80     north  response flit, port 0
   ``ring_rsp0_credit``    in     1      north  response buffer credit, port 0
   ``ring_rsp1_valid``     out    1      north  response flit valid, port 1
   ``ring_rsp1_flit``      out    80     north  response flit, port 1
   ``ring_rsp1_credit``    in     1      north  response buffer credit, port 1
   ``link_snp0_valid``     out    1      south  snoop flit valid, port 0
   ``link_snp0_flit``      out    128    south  snoop flit, port 0
   ``link_snp0_credit``    in     1      south  snoop buffer credit, port 0
   ``link_snp1_valid``     out    1      south  snoop flit valid, port 1
   ``link_snp1_flit``      out    128    south  snoop flit, port 1
   ``link_snp1_credit``    in     1      south  snoop buffer credit, port 1
   ``link_ack0_valid``     in     1      south  ack flit valid, port 0
   ``link_ack0_flit``      in     32     south  ack flit, port 0
   ``link_ack0_credit``    out    1      south  ack buffer credit, port 0
   ``link_ack1_valid``     in     1      south  ack flit valid, port 1
   ``link_ack1_flit``      in     32     south  ack flit, port 1
   ``link_ack1_credit``    out    1      south  ack buffer credit, port 1
   ======================  =====  =====  =====  ==========================================

Every functional input is registered at its pin and every functional output
comes from a register at its pin. The scan ports shift at 10 ns, and the
first and last flop of each chain stand where the chain's stripe places them.
The ``ring_req`` flits pass the bank and set hash, and the
``link_ack`` flits the test of the acking agent's population, on their way
into those registers, within the input budget. ``scan_en`` and ``test_mode`` must be 0 in mission mode, and
``scan_in`` is then ignored.

2.2 Credit rules
----------------

Every flit port is credit based. The sender keeps a credit counter, sends a
flit (``valid`` for one cycle) only while the counter is above zero, and
decrements it for each flit sent. The receiver asserts ``credit`` for one
cycle for each buffer entry that it frees. The sender increments its
counter in the cycle after it samples ``credit``, so a flit may be sampled
from the second rising edge after the one that registers its credit. Both
counters are zero in reset. After its reset and initialization end, the
receiver returns its whole buffer depth in credits, one a cycle. A flit sent without a credit is a
protocol error, and its effect is not defined.

``rst_n`` reaches the slice's units through a two-flop synchronizer and two
retiming flops. From the third rising edge of ``clk`` after ``rst_n`` is
asserted until the reset ends, every slice output is idle and every slice
input is ignored. In mission mode the slice leaves reset four cycles after
``rst_n`` is deasserted, so inputs sampled up to the fourth rising edge after
the deassertion are ignored too. The port logic of each neighbour must leave
reset no later than the seventh rising edge after the deassertion. No
receiver returns a credit before the eighth rising edge after the
deassertion (the first rising edge after it is edge 1), because a credit
returned while its sender is still in reset is lost. The slice keeps this
rule for its own credits too, except after a reset in test mode.

The buffer depths that the slice returns, and the least and greatest depths
that it accepts of its neighbours, are listed below.

.. table:: Credit depths

   ====================  ======================  ========
   Port                  Receiver                Depth
   ====================  ======================  ========
   ``ring_req0/1``       slice                   8
   ``link_ack0/1``       slice                   4
   ``ring_rsp0/1``       ring stop               4 to 255
   ``link_snp0/1``       link layer              4 to 255
   ====================  ======================  ========

The ring-stop and link-layer port logic that faces the slice is reset by the
slice's ``rst_n``. A reset drops every flit, snoop and ack in flight at both
ends of every port.

The slice returns its ``link_ack`` credits one a cycle from the eighth
rising edge after the deassertion, and its first ``ring_req`` credit at the
264th, once every bank has written each of its 256 sets invalid.

With ``test_mode`` at 1 (and ``scan_en`` at 0) the two synchronizer flops are
bypassed and ``rst_n`` drives the retiming flops directly. Assertion is
unchanged, but the slice leaves reset two cycles earlier and returns its own
credits two cycles earlier, so the neighbours' port logic must have left
reset by the fifth rising edge after the deassertion to count them. The
neighbours' own credits keep the mission-mode rule. Because no synchronizer
stretches the pulse, ``rst_n`` must be held low over at least two rising
edges, the least that the synchronizer passes on in mission mode.
``test_mode`` is raised while ``rst_n`` is asserted and at least nine cycles
before the deassertion, the multicycle allowance of its paths (the
Matara-DIR Design Specification, section 8). ``test_mode`` may return to
0 from the second rising edge after the deassertion, under the tester rule
of that section. The reset events of both modes are listed below by rising
edge of ``clk``.

.. table:: Reset events by mode

   ==================================================  ===================  ===================
   Event                                               Mission mode         Test mode
   ==================================================  ===================  ===================
   outputs idle and inputs ignored, from               3rd after assertion  3rd after assertion
   slice leaves reset, inputs ignored up to            4th after release    2nd after release
   neighbours' port logic out of reset, at the latest  7th after release    5th after release
   first ``link_ack`` credit on each port              8th after release    6th after release
   first ``ring_req`` credit on each port              264th after release  262nd after release
   first credit that a neighbour may return            8th after release    8th after release
   ==================================================  ===================  ===================

2.3 Request flit (``ring_req0/1_flit``, 96 bits)
------------------------------------------------

The request flit fields are listed below.

.. table:: Request flit

   ========  =======  =============================================
   Bits      Field    Meaning
   ========  =======  =============================================
   3:0       opcode   request opcode (table below)
   9:4       agent    requesting agent
   25:10     txn      transaction number, returned in the response
   65:26     addr     line address ``PA[45:6]`` (lookups)
   33:26     cfgaddr  configuration register address (configuration)
   41:34     cfgdata  configuration write data (configuration)
   95:66     --       reserved
   ========  =======  =============================================

The request opcodes are listed below.

.. table:: Request opcodes

   ======  ==========  ==========================================================
   Code    Name        Meaning
   ======  ==========  ==========================================================
   0x1     ``RD_S``    agent asks for a shared copy of the line
   0x2     ``RD_X``    agent asks for an exclusive copy of the line
   0x3     ``EVICT``   agent has dropped its copy of the line
   0x8     ``CFG_WR``  write ``cfgdata`` to configuration register ``cfgaddr``
   0x9     ``CFG_RD``  read configuration register ``cfgaddr``
   other   --          answered by ``ERROR`` with no other effect
   ======  ==========  ==========================================================

2.4 Response flit (``ring_rsp0/1_flit``, 80 bits)
-------------------------------------------------

Every request gets exactly one response flit, on either response port. The
response flit fields are listed below.

.. table:: Response flit

   ========  =======  ======================================================
   Bits      Field    Meaning
   ========  =======  ======================================================
   3:0       opcode   response opcode (table below)
   9:4       agent    requesting agent, copied from the request
   25:10     txn      transaction number, copied from the request
   65:26     addr     line address, copied from a lookup request
   33:26     cfgaddr  register address, copied from a configuration request
   41:34     cfgdata  register value (``CFG_DATA``) or written data (``CFG_ACK``)
   79:66     --       reserved
   ========  =======  ======================================================

The response opcodes are listed below.

.. table:: Response opcodes

   ======  ============  ==========================================================
   Code    Name          Sent for
   ======  ============  ==========================================================
   0x1     ``GRANT_S``   ``RD_S`` granted, the entry is shared
   0x2     ``GRANT_E``   ``RD_X`` granted, or ``RD_S`` by the region's owner
   0x3     ``EVICT_OK``  ``EVICT`` taken
   0x4     ``MCHECK``    lookup missed in a set that holds a poisoned word
   0x5     ``CFG_ACK``   configuration write done
   0x6     ``CFG_DATA``  configuration read done
   0x7     ``ERROR``     unknown opcode, unknown register, or refused write
   ======  ============  ==========================================================

2.5 Snoop flit (``link_snp0/1_flit``, 128 bits)
-----------------------------------------------

A snoop asks every live agent of the targeted groups, or the owner alone, to
invalidate the listed lines of one region and to return one ack for each
line. One flit is sent for each snooping transaction. The snoop flit fields
are listed below.

.. table:: Snoop flit

   ========  ========  =========================================================
   Bits      Field     Meaning
   ========  ========  =========================================================
   3:0       opcode    0x1 (``SNP_INV``)
   41:4      region    region address ``R``
   45:42     lines     lines to invalidate (bit ``i`` is line ``i``)
   61:46     groups    targeted groups (bit ``g`` is group ``g``), 0 when ``excl``
   62        excl      the owner alone is targeted
   68:63     owner     owner's agent number when ``excl``, else 0
   74:69     tracker   tracker number
   76:75     gen       tracker generation
   82:77     req       requesting agent of the transaction that the snoop serves
   98:83     txn       that request's transaction number
   127:99    --        reserved
   ========  ========  =========================================================

A group whose live population is 0 is never set in ``groups``.

2.6 Ack flit (``link_ack0/1_flit``, 32 bits)
--------------------------------------------

The link layer returns one ack flit for each line that each targeted agent
invalidates. Live agents of group ``g`` are agents ``4g`` to ``4g+p-1``,
where ``p`` is the group's live population. The ack flit fields are listed
below.

.. table:: Ack flit

   ========  ========  =========================================================
   Bits      Field     Meaning
   ========  ========  =========================================================
   3:0       opcode    0x1 (``ACK_INV``)
   9:4       tracker   tracker number from the snoop
   11:10     gen       tracker generation from the snoop
   17:12     agent     acknowledging agent
   19:18     line      acknowledged line
   31:20     --        reserved
   ========  ========  =========================================================

An ack is counted only when its agent is live for its tracker, that is when
``agent[1:0]`` is below the population of group ``agent[5:2]`` with which the
tracker was activated (section 3). An ack whose tracker is idle, whose
generation differs from the tracker's, or whose agent is not live for the
tracker is dropped and counted in ``STALE_ACKS``. The slice does not check
``opcode`` or ``line``: the ack channel carries only ``ACK_INV``.

2.7 Agent rules
---------------

Grants travel on the ring and snoops on the link, and the two are not
ordered against each other, so a snoop can reach an agent before the grant of
a request that the directory served earlier. The slice is correct only with
the agent rules below.

1. An agent that receives a snoop for a line on which it has a request
   outstanding, with ``req`` and ``txn`` other than that request's agent and
   transaction number, acks at once, discards that request's grant when it
   arrives, keeping no copy, and may send the request again. A snoop whose
   ``req`` and ``txn`` are that request's leaves the request alone.
2. An agent sends no request for a line until the ``EVICT_OK`` of its last
   ``EVICT`` of that line has arrived.
3. An agent that leaves a group holds no line and has no request outstanding
   when software sends the ``GROUP_POP`` write that takes it out, and acks
   every snoop that it receives until that write's ``CFG_ACK``.
4. An agent that joins a group acks every snoop that it receives from before
   software sends the ``GROUP_POP`` write that takes it in, and sends no
   request until that write's ``CFG_ACK``.

3. Configuration registers
==========================

Configuration requests (``CFG_WR``, ``CFG_RD``) reach the registers below by
their 8-bit address. Each gets one response. Kind RW1 is a counter that
reads its count and is cleared by any write. Unused bits read as 0. A write to a read-only register,
a read or write of an unlisted address, and a refused write get ``ERROR``
and change nothing. A write's ``CFG_ACK`` carries the written data. An ``ERROR`` for an unknown opcode copies
the agent, the transaction number and flit bits 41:26, and its bits 65:42
are 0. An ``ERROR`` for a configuration request copies flit bits 41:26
likewise.

.. table:: Configuration registers

   ===========  =================  ====  ============  =====================================================
   Address      Name               Kind  Reset         Meaning
   ===========  =================  ====  ============  =====================================================
   0x00 + g     ``GROUP_POP[g]``   RW    4             live population of group ``g`` (0 to 4), bits 2:0
   0x10         ``TRACKERS``       RO    32            number of trackers
   0x11         ``STALE_ACKS``     RW1   0             stale acks dropped, saturates at 255; a write clears
   0x12         ``CLEAR_SET``      RW    0             set index for ``BANK_CLEAR``
   0x20 + 8b    ``BANK_CTRL[b]``   RW    0x00 or 0x02  bank ``b`` control (bit fields below, reset by revision)
   0x21 + 8b    ``WAY_EN[b]``      RW    0xFF          ways that may be filled or chosen as victims
   0x22 + 8b    ``CE_COUNT[b]``    RW1   0             corrected words read, saturates at 255; a write clears
   0x23 + 8b    ``UE_COUNT[b]``    RW1   0             uncorrectable words read, saturates at 255; a write clears
   0x24 + 8b    ``ERR_INJ[b]``     RW    0             error injection (bit fields below)
   0x26 + 8b    ``BANK_CLEAR[b]``  WO    --            write: invalidate way ``cfgdata[2:0]`` of set ``CLEAR_SET``
   ===========  =================  ====  ============  =====================================================

A ``GROUP_POP`` write whose data byte is above 4, and a ``WAY_EN`` write of
0, are refused with ``ERROR``. A ``GROUP_POP`` write takes effect for every
tracker activated after it. Each tracker keeps the population with which it was
activated, both for its expected count and for the acks that it accepts
(section 2.6). The write's ``CFG_ACK`` is sent once every tracker activated
before the write has completed, and the next configuration packet is handled
only then. Lookups keep flowing while a write waits. A ``BANK_CLEAR`` write
gets its ``CFG_ACK`` once the invalid word is written, and it is the only way
to remove a poisoned word.

The slice ships in two revisions, which differ only in ``BANK_CTRL`` bit 1
and the victim choice that it enables. The base revision is ``dir_slice``
with the bank ``dir_bank``. The sparse-victim revision is ``dir_slice_eco``
with the bank ``dir_bank_eco``, described in the Matara-DIR Design
Specification, section 17. The ``BANK_CTRL`` bits are listed below. Reserved
bits are written to the bank, read as 0 and have no effect.

.. table:: BANK_CTRL bits

   ====  ==========  =====  ==========================================================================
   Bit   Name        Reset  Meaning
   ====  ==========  =====  ==========================================================================
   0     ``SCRUB``   0      write corrected words back to the SRAM
   1     ``SPARSE``  1      sparse-victim revision: prefer a not-recently-used victim that holds at
                            most one present line; reserved (reset 0) in the base revision
   7:2   --          0      reserved
   ====  ==========  =====  ==========================================================================

``BANK_CTRL`` therefore reads 0x02 after reset in the sparse-victim revision
and 0x00 in the base revision. A write loads bits 0 and 1 together, so a
write that changes ``SCRUB`` alone must carry the current value of
``SPARSE``: a write of 0x01 sets ``SCRUB`` and clears ``SPARSE``. With
``SPARSE`` clear, the sparse-victim revision behaves as the base revision.

The ``ERR_INJ`` bits are listed below. An armed injection corrupts the next
word written to way ``WAY`` of the bank by the write queue (which ways an
update writes besides the ways whose entries change is free) (a lookup update,
an nru-only update, a scrub write-back, a completion or a clear), and then
clears ``SINGLE`` and ``DOUBLE``. ``WAY`` keeps its value. Initialization
writes are not corrupted. A read of ``BANK_CLEAR`` gets ``ERROR``. A clear of
a busy way writes the invalid word and leaves the busy entry, and the
transaction's completion later writes its final entry as usual. A lookup of
the cleared way's region that enters the slice before the clear's
``CFG_ACK`` has left, or before a transaction in progress on that way has
completed, may leave the region in two ways, and the outcome of that
region's lookups is then not defined.

.. table:: ERR_INJ bits

   ====  ==========  ====================================================
   Bit   Name        Meaning
   ====  ==========  ====================================================
   2:0   ``WAY``     way whose next write is corrupted
   3     ``SINGLE``  invert codeword bit 3
   4     ``DOUBLE``  invert codeword bits 3 and 5 (wins over ``SINGLE``)
   7:5   --          reserved, read as 0
   ====  ==========  ====================================================

4. Bank partition ports
=======================

4.1 Port list
-------------

The partition ``dir_bank`` is placed four times (``u_bank0`` to
``u_bank3``). Its request, grant and configuration ports (prefixes ``req_``
and ``cfg_``), clock, reset and scan are on its north edge, and its result
port (prefix ``res_``) is on its south edge. Every functional input is
registered within 10 um of its pin and every output comes from a register.
The scan ports are left to the chains, as at the slice's pins. The bank ports are
listed below. ``rst_n`` here is the synchronized reset, sampled on the clock.

.. table:: Bank ports, north edge

   ======================  =====  =====  ======================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ======================================================
   ``clk``                 in     1      core clock
   ``rst_n``               in     1      synchronous reset, active low
   ``scan_en``             in     1      scan shift enable
   ``test_mode``           in     1      test mode; not read in this revision (note below)
   ``scan_in``             in     4      scan chain inputs
   ``scan_out``            out    4      scan chain outputs
   ``req_valid``           in     1      operation valid
   ``req_kind``            in     2      0 lookup, 1 completion, 2 clear
   ``req_op``              in     2      lookup opcode: 0 ``RD_S``, 1 ``RD_X``, 2 ``EVICT``
   ``req_replay``          in     1      lookup is a replay from the conflict queue
   ``req_set``             in     8      set index
   ``req_tag``             in     28     tag
   ``req_line``            in     2      line within the region
   ``req_agent``           in     6      requesting agent
   ``req_txn``             in     16     transaction number
   ``req_way``             in     3      way (completion, clear)
   ``req_tracker``         in     6      own tracker (completion) or awaited tracker (replay)
   ``req_gen``             in     2      generation of ``req_tracker``
   ``req_waiters``         in     1      completion: keep the entry reserved for a waiter
   ``req_state``           in     2      completion: final state
   ``req_present``         in     4      completion: final present lines
   ``req_owner``           in     6      completion: final owner
   ``req_vector``          in     16     completion: final group vector
   ``req_credit``          out    1      one request buffer entry freed
   ``req_grant_valid``     in     1      a tracker number is granted to the bank
   ``req_grant_tracker``   in     6      granted tracker number
   ``req_grant_gen``       in     2      granted tracker generation
   ``cfg_valid``           in     1      configuration access
   ``cfg_write``           in     1      1 write, 0 read
   ``cfg_addr``            in     3      bank register (``BANK_CTRL`` 0 to ``ERR_INJ`` 4)
   ``cfg_wdata``           in     8      write data
   ``cfg_rdata``           out    8      read data
   ======================  =====  =====  ======================================================

The bank's reset is synchronous and comes from the top's ``bank_rst_n``
registers, behind the top's own test-mode bypass, so no logic of the bank
reads ``test_mode``. The port is kept, so that the bank's pins stay as
planned; sign-off lists it as an unread input with this reason.

The bank's ``rst_n`` rises at the third rising edge after the slice's
``rst_n`` is released in mission mode and at the first in test mode. The
port valid registers take it directly, and the rest of the bank is reset by
a copy registered at the pin, so it leaves reset one edge later. The bank
then writes its 256 sets and asserts its first ``req_credit`` at the 258th
rising edge after its own ``rst_n`` rises, in either mode.

.. table:: Bank ports, south edge

   ======================  =====  =====  ======================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ======================================================
   ``res_valid``           out    1      result valid
   ``res_kind``            out    3      result kind (table below)
   ``res_op``              out    2      lookup opcode, copied
   ``res_set``             out    8      set, copied
   ``res_tag``             out    28     tag, copied
   ``res_line``            out    2      line, copied
   ``res_agent``           out    6      agent, copied
   ``res_txn``             out    16     transaction number, copied
   ``res_way``             out    3      way that was hit, filled, chosen, completed or cleared
   ``res_tracker``         out    6      stamped, awaited or completed tracker
   ``res_gen``             out    2      its generation
   ``res_recall``          out    1      the snoop recalls a victim
   ``res_snp_tag``         out    28     tag of the snooped region (the victim's on a recall)
   ``res_snp_excl``        out    1      the snoop targets the owner alone
   ``res_snp_lines``       out    4      lines to invalidate
   ``res_snp_owner``       out    6      owner to snoop when ``res_snp_excl``
   ``res_snp_vector``      out    16     groups to snoop when not ``res_snp_excl``
   ``res_state``           out    2      entry state after the operation (final state for a snoop)
   ``res_present``         out    4      present lines after the operation
   ``res_owner``           out    6      owner after the operation
   ``res_vector``          out    16     group vector after the operation
   ``res_credit``          in     1      one result buffer entry freed in the top
   ======================  =====  =====  ======================================================

4.2 Bank handshakes
-------------------

``req_`` operations and ``res_`` results are credit based, with the rules of
section 2.2. The bank's request buffer holds 6 operations and the top's
result buffer for each bank holds 6 results. The bank issues an operation
into its pipeline only while it holds a result credit, and every operation
returns exactly one result, in the order of issue.

A configuration access takes effect in the cycle after the bank registers it.
``cfg_rdata`` shows the register addressed by the last registered read from
the second cycle after that read is registered, and holds it until the next
read. The top issues at most one configuration access every four cycles.

Tracker grants need no credit. The top never holds more than three grants
outstanding for a bank: it sends three after reset ends, and one more for
each ``SNOOP`` result that it takes from that bank.

4.3 Result kinds
----------------

The result kinds are listed below.

.. table:: Result kinds

   ====  ============  =============================================================
   Code  Name          Meaning
   ====  ============  =============================================================
   0     ``DONE``      lookup finished without snoops, entry fields show the outcome
   1     ``SNOOP``     lookup needs snoops; ``res_tracker`` was stamped from stock
   2     ``BUSY``      lookup waits on tracker ``res_tracker`` (conflict queue)
   3     ``MCHECK``    lookup missed in a set that holds a poisoned word
   4     ``COMPLETE``  completion written; tracker ``res_tracker`` can be freed
   5     ``CLEARED``   clear written
   6     ``RETRY``     lookup needed a tracker and the stock was empty; replay it
   ====  ============  =============================================================
