=====================================
Matara-DIR Integration Notes
=====================================

Matara-DIR is one slice of the coarse-vector region directory, a hardened
block in ASAP7 with one clock at 900 MHz, one reset, four credit-based flit
ports toward the ring stop on its north edge, four toward the link layer on
its south edge, and its clock, reset and scan ports on its west edge. The
die carries 32 slices. Each slice is the top ``dir_slice`` with four copies
of the hardened bank partition ``dir_bank``. Its ports, flits and registers
are defined in the Matara-DIR Interface Specification, and its behaviour in
the Matara-DIR Design Specification.

These notes describe release 1.0, the commit tagged ``v1.0``, whose flow
sources are those of commit 3cc460f. Its banks are the layout of run 60 and
its slices that of run 61, which was built on the same banks. Every
measured figure below names the run that made it, as numbered in the run
table. Where the release's own figure was not recorded, the figure of an
earlier run is given under that run's number, or the figure is marked as
not measured. The SRAM macros (``fakeram_256x64`` in the banks,
``fakeregfile_64x64`` in the top) have typical timing views only, so every
figure that rests on them is an estimate. Release 1.0 is not signed off,
and three RTL faults are known in it (section 10).

1. Revisions
============

The slice ships in two revisions with the same ports, pins, outline, power
grid, clock tree and pipeline. The sparse-victim revision changes the
victim choice of a full set and adds ``BANK_CTRL`` bit 1 (the Matara-DIR
Design Specification, section 17). It is made as an ECO on the base bank's
routed database, and its slice is the base slice's database with the ECO
bank's views and GDS. The ECO bank keeps the module and macro name
``dir_bank``, so both revisions' netlists instantiate the same name, and
the revisions are told apart by their hand-off folder and, on silicon, by a
read of ``BANK_CTRL`` after reset. The two revisions are listed below.

.. table:: Revisions

   ======================  ================================  ================================
   Item                    Base                              Sparse-victim
   ======================  ================================  ================================
   Slice, bank             ``dir_slice``, ``dir_bank``       ``dir_slice_eco``,
                                                             ``dir_bank_eco``
   Flow variant            ``base``                          ``sparse``
   Victim of a full set    lowest NRU candidate              lowest NRU candidate holding at
                                                             most one present line, else as
                                                             the base
   ``BANK_CTRL`` at reset  0x00                              0x02
   Bank scan chain 2       1,433 flops, inverting (run 60)   1,434 flops, non-inverting
                                                             (run 60)
   Hand-off folder         ``build/handoff/base/``           ``build/handoff/sparse/``
   Bank layout             run 60                            run 60, the ECO of run 60's
                                                             base bank
   Bank sign-off           SIGNOFF PASS (run 60)             SIGNOFF PASS (run 60)
   Slice layout            run 61                            run 61, the base slice's layout
                                                             with the ECO bank
   Slice sign-off          SIGNOFF PASS (run 61)             SIGNOFF PASS (run 61)
   ======================  ================================  ================================

2. Building from a clean checkout
=================================

Both revisions build from the repository's own checkout with the installed
tools: OpenROAD-flow-scripts with its ASAP7 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command. Each
flow stage runs again only when the content of its inputs changes.
``THREADS`` sets the thread count (8 by default). The slice's largest
route, that of its second ECO round, took 1 h 34 min on 14 threads at a
peak of 31.1 GB (run 60, which run 61 keeps), so a machine with at least
32 GB is needed. The targets are listed below in the order in which they
build.

.. table:: Build targets

   ===================  ======================================================================
   Target               Builds
   ===================  ======================================================================
   ``bank-views``       the base bank from synthesis to GDS, and its LEF and Liberty views
                        at the slow, typical and fast corners, each in a session of its own
   ``slice-views``      the base slice from synthesis to GDS against the bank's views, and
                        its own LEF and Liberty views
   ``eco-source``       a patched copy of the RTL, model, testbench and cases in
                        ``build/eco/sparse/``; a rejected hunk stops it
   ``eco-bench``        the testbench on the patched copy
   ``bank-sparse``      synthesis of the patched bank, the ECO on the base bank's routed
                        database, its finish and views
   ``slice-sparse``     the sparse-victim slice from the base slice and the ECO bank's views
   ``handoff``          all of the above, then the hand-off folders of section 3
   ``signoff``          every level of both revisions, the sign-off command on each and the
                        project's own checks (hours)
   ===================  ======================================================================

``make handoff`` alone builds both revisions from a clean checkout, since
its prerequisites are the two views targets of the base and the two ECO
targets.

3. Hand-off views
=================

``make handoff`` writes one folder for each revision and level, emptied
first, and stops on the first file that is missing. Each folder holds the
files below, named by level (``dir_bank`` or ``dir_slice``).

.. table:: Contents of build/handoff/REVISION/LEVEL/

   =================================  ====================================================
   File                               Contents
   =================================  ====================================================
   ``LEVEL.odb``                      final OpenROAD database
   ``LEVEL.gds``                      GDS, the slice's with the bank's merged in
   ``LEVEL.v``                        final netlist
   ``LEVEL.lef``                      abstract (LEF) of the level
   ``LEVEL_slow.lib``                 Liberty at SS, 0.63 V, 100 C
   ``LEVEL_typical.lib``              Liberty at TT
   ``LEVEL_fast.lib``                 Liberty at FF
   ``LEVEL_slow.spef``,               parasitics of the final layout, one extraction
   ``LEVEL_typical.spef``,            under three names (below)
   ``LEVEL_fast.spef``
   ``LEVEL.func.sdc``                 constraints, mission mode
   ``LEVEL.shift.sdc``                constraints, scan shift
   =================================  ====================================================

The ASAP7 kit has one extraction rule set, so the parasitics of the slow,
typical and fast corners are one and the same extraction, and the
corners differ only in their Liberty. The flow writes that one SPEF, and
the hand-off copies it under each corner's name. The target stops if the
platform ever holds a second rule set. Sign-off extracts its own SS, TT
and FF parasitics from the same rules. They matched the flow's SPEF line
for line apart from the date line for bank run 47 against sign-off run
47b, the sparse-victim bank run 47e against its own sign-off, and slice run
43 against sign-off run 45. No such comparison is recorded for runs 60
and 61.

The SDC files count every port delay from the mean clock arrival at the
level's registers. They take that reference from ``at_mean_arrival`` in the
sign-off installation (``/opt/signoff/sdc.tcl``), which sets it as the
clock with a reference pin once the clock tree is built. A tool without
that file must put the mean arrival of section 6 in its place.

Each Liberty view is written from the final database with its own SPEF, one
corner in a session of its own. For the banks of runs 47 and 47e the two
LEF files were identical, and the two sets of Liberty views had the same
pins and arcs and differed only in their figures (section 6 gives those of
the clock pin). No such comparison is recorded for run 60. The slice's views
and its LEF come from ``make slice-views``. ``make handoff`` collected
both revisions' folders from run 60, and no collection from run 61's
finish, the release's slice layout, is recorded.

4. Outline and pins
===================

The slice is 841.536 x 168.21 um (5.00 : 1, 141,555 um2 in run 61), with
the four banks in a row (``u_bank0`` at the west end to ``u_bank3`` at the
east end) and a 30 um north spine and a 40 um south spine (run 33). It
uses M1 to M7 and leaves M8 and above to the chip. Each bank is
202.338 x 96.12 um (run 27), placed at y = 41.01 um, banks 2 and 3
mirrored (MY).

The pins below are read from an abstract written from run 43's routed
database with OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, the
command that the views stage runs. The edges and layers are fixed by the
floorplan scripts. The spans follow the spine fences and the placement of
the port registers, so positions can move by a few microns between runs,
and the delivered LEF is the reference.

.. table:: Slice pins by edge and layer (run 43)

   ======  =====  ======================================================  =====  ====================
   Edge    Layer  Ports                                                   Pins   Span (um)
   ======  =====  ======================================================  =====  ====================
   north   M5     ``ring_req0/1``: ``valid``, ``flit[95:0]`` in,          196    x = 370.75 to 554.30
                  ``credit`` out
   north   M5     ``ring_rsp0/1``: ``valid``, ``flit[79:0]`` out,         164    x = 321.12 to 457.15
                  ``credit`` in
   south   M5     ``link_snp0/1``: ``valid``, ``flit[127:0]`` out,        260    x = 346.18 to 518.50
                  ``credit`` in
   south   M5     ``link_ack0/1``: ``valid``, ``flit[31:0]`` in,          68     x = 321.31 to 450.91
                  ``credit`` out
   west    M4     ``clk`` (y = 151.20), ``rst_n`` (142.85),               4      y = 135.46 to 151.20
                  ``scan_en`` (151.10), ``test_mode`` (135.46)
   west    M4     ``scan_in[15:0]``, ``scan_out[15:0]`` (bank chains)     32     y = 135.55 to 138.53
   west    M4     ``scan_in[16]`` (151.30), ``scan_in[19:17]``            8      y = 42.05 to 151.30
                  (42.05 to 42.24), ``scan_out[19:16]`` (83.90 to 84.19)
   top     M7     ``VDD``, ``VSS`` straps (section 7)                     2      full height
   ======  =====  ======================================================  =====  ====================

That makes 360 signal pins on the north edge, 328 on the south edge and
44 on the west edge. Every ring and link input is registered within 8.3 um
of its pin and every output comes from a register there (run 33).

The abstract of run 43 obstructs M1 to M7 from x = 0 to 840.456 um over
the full height, and leaves the last 1.08 um at the east edge (the core
margin) open. The chip should keep its own M1 to M7 wiring out of the whole
outline.

Each bank has its pins on M5: 149 on its north edge (clock, reset, scan,
``req_`` and ``cfg_``) and 162 on its south edge (``res_``), and its supply
pins on M6, 18 shapes of each supply (run 47). The sparse-victim bank's
LEF is the base bank's unchanged (run 47e), and its sign-off found no
change of port, pin or outline. The bank ports are listed in the Matara-DIR
Interface Specification, section 4.

5. Port budgets
===============

The slice's port budgets are listed below. Every delay counts from the
mean clock arrival at the slice's registers. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

.. table:: Slice port budgets

   ==========================================  ==========  ======================  ======================
   Ports                                       Mode        Input delay (max, min)  Output delay (max, min)
   ==========================================  ==========  ======================  ======================
   ``ring_*`` (north)                          both        445 ps, 0 ps            445 ps, 0 ps
   ``link_*`` (south)                          both        555 ps, 0 ps            555 ps, 0 ps
   ``scan_in``, ``scan_en``, ``test_mode``     func        556 ps, 0 ps            --
   ``scan_out``                                func        --                      556 ps, 0 ps
   ``scan_in``, ``scan_en``, ``test_mode``     shift       5,000 ps, 0 ps          --
   ``scan_out``                                shift       --                      5,000 ps, 0 ps
   ``rst_n``                                   both        at most 1,111 ps to     --
                                                           the synchronizer, no
                                                           hold check
   ==========================================  ==========  ======================  ======================

In mission mode ``scan_in`` and ``scan_out`` keep their hold check only,
because the chains carry no data while ``scan_en`` is 0.

Inside the slice each bank port is registered on both sides. The top's
spine takes 778 ps (70% of the period) and the bank side 333 ps, in both
directions, and every bank port carries that 778 ps as its input or output
delay in the bank's own constraints.

The ring and link ports met their budgets at every corner in the slice's
sign-off of run 61, in both revisions. Its worst setup path of all is an
input path from ``link_ack1_flit[13]`` (+13.3 ps at SS), and the worst
hold anywhere in the slice is +4.6 ps at FF. Its other port figures were
not recorded. The banks' ports met their budgets at every corner and in
both modes in run 60, whose sign-off recorded only the bank's worst setup
and hold (+9.6 ps and +5.0 ps, and +9.5 ps and +4.9 ps in the
sparse-victim bank). The port slack of each kind is therefore given below
from runs 47b and 47e, whose ECO and sign-off figures run 60 repeated. The
bank's figures are those of mission mode.

.. table:: Worst slack at the bank's ports, runs 47b and 47e

   ==========================  ==============  ===============
   Path                        Bank, run 47b   Sparse-victim
                                               bank, run 47e
   ==========================  ==============  ===============
   Input setup (SS)            +39.2 ps        +14.1 ps
   Input hold (FF)             +5.0 ps         +4.9 ps
   Output setup (SS)           +131.7 ps       +131.9 ps
   Output hold (FF)            +43.4 ps        +44.0 ps
   ==========================  ==============  ===============

In both bank revisions the worst input setup path runs from ``rst_n``
into ``u_cfg.valid_q``, the configuration port's valid register, and the
worst data input is ``req_tag[0]`` (+57.5 ps in run 47b, +59.2 ps in run
47e). The bank's worst input hold path runs
from ``rst_n`` into the bank's reset register ``rst_n_q`` in run 47b, and
from ``req_way[0]`` into the request register in run 47e. The bank's
worst output setup path ends at ``res_snp_owner[4]`` and its worst output
hold path at ``res_snp_tag[23]``, in both revisions.

6. Clock
========

``clk`` is the only clock: 1.111 ns in mission mode and 10 ns in scan
shift, with 33 ps of setup and 8 ps of hold uncertainty and 5% OCV. The
slice's tree starts at its west pin and taps each bank's clock pin so that
the bank's own insertion delay brings its registers level with the top's.

The bank's insertion delay, as its Liberty views give it (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its clock pin),
is listed below for both revisions, from the views of run 47 and run 47e,
with the mean arrival at the bank's registers that sign-off measured on
each (runs 47b and 47e). These arcs were not read from the views of run
60, the release's bank, which repeated run 47's ECO and sign-off figures.
The bank's tree drives the SRAMs' clock pins, which load it as their
typical views state, so these figures are estimates.

.. table:: Bank clock insertion delay, runs 47 and 47e (estimates)

   =======  =============  ===================  ===================  =============  =============
   Corner   Revision       Min, rise/fall (ps)  Max, rise/fall (ps)  Mean of rises  Sign-off mean
                                                                                    arrival
   =======  =============  ===================  ===================  =============  =============
   slow     base           181.0 / 190.4        343.9 / 365.9        262.4 ps       323.0 ps
   slow     sparse-victim  182.6 / 192.1        345.2 / 369.2        263.9 ps       324.5 ps
   typical  base           135.4 / 141.3        260.7 / 278.6        198.1 ps       233.0 ps
   typical  sparse-victim  136.7 / 142.7        263.3 / 281.3        200.0 ps       234.2 ps
   fast     base           109.6 / 114.0        217.2 / 229.9        163.4 ps       183.1 ps
   fast     sparse-victim  110.8 / 115.2        219.2 / 232.0        165.0 ps       184.0 ps
   =======  =============  ===================  ===================  =============  =============

The slice's tree hangs each bank on the mean of its rise arcs at the slow
corner (262 ps in run 47's view). The sparse-victim slice keeps the base
slice's tree, so its banks are clocked about 1.5 ps later than the tree
was balanced for (runs 47 and 47e). Sign-off kept the bank's 300 port
registers within 20.9 ps of their mean arrival at SS in run 47b and within
23.4 ps in run 47e, against a limit of 55.6 ps.

The slice's latency is given from sign-off's timing of run 60's routed
slice, with the banks by their views and every net on extracted
parasitics. Run 61 kept run 60's clock tree, and its sign-off read the
same 26.4 ps at the port registers at SS, with a clock slew of 26.9 ps.
Its mean arrivals and its TT and FF figures were not recorded. The latency
rests on the banks' views, so it is an estimate too. The port budgets of
section 5 count from this mean arrival, so the chip must clock the slice's
``clk`` pin earlier than the neighbours' port registers by about this
much. The figures are listed below.

.. table:: Slice clock latency, sign-off run 60 (estimates)

   ======  ======================  ==============================  ============
   Corner  Mean arrival at the     Port registers, farthest        Limit
           registers               from the mean
   ======  ======================  ==============================  ============
   SS      759.8 ps                26.4 ps (0 of 1,472 over)       55.6 ps
   TT      596.3 ps                20.0 ps (0 of 1,472 over)       55.6 ps
   FF      500.0 ps                17.3 ps (0 of 1,472 over)       55.6 ps
   ======  ======================  ==============================  ============

The drawn trunk (the Matara-DIR Design Specification, section 13)
clocked every bank within 4.6 ps of its target at SS and 8.7 ps at FF
after the tree (run 49). Run 60's tree, which run 61 keeps, repeated run
49's, with the bank clock pins at 456.3 to 457.3 ps. The bank clock pins
were not measured on the routed slice.

7. Power grid
=============

The supplies are ``VDD`` and ``VSS``. The slice's supply pins are M7
straps over the full height of the outline, 0.544 um wide, in VDD and VSS
pairs 0.64 um apart, and the chip connects to them from M8. The grid's
layers, widths and pitches are listed below.

.. table:: Power grid

   ================  ======================================  ===========  ================
   Level             Layer                                   Width (um)   Pitch (um)
   ================  ======================================  ===========  ================
   bank and spines   M1 and M2 rails on every row            0.018        0.27 (row)
   bank and spines   M5 straps                               0.12         5.4
   bank and spines   M6 straps (bank supply pins)            0.288        5.4
   SRAMs             M5 straps over the macro's M4 rails     0.12         2.7
   slice             M7 straps (slice supply pins)           0.544        10.617
   ================  ======================================  ===========  ================

The layers are joined M1 to M2, M2 to M5, M5 to M6 and M6 to M7, and each
macro's M4 rails to the M5 straps over it. The M7 straps cross each bank
and join its M6 supply pins. Their pitch is the bank pitch (212.338 um)
over 20 straps, so that a VDD and VSS pair is centred on every bank.

The static drop allowed on each rail is 3%, shared out as 1.5% inside each
bank and 1.5% in the top, since the drops of the two levels add. Each SRAM
is counted at 2.5 mW, so every drop figure is an estimate. The release's
figures are listed below for both revisions, which drop alike.

.. table:: Static IR drop (estimates)

   ===================  ======  =======  =======  ==========
   Level                Share   VDD      VSS      Run
   ===================  ======  =======  =======  ==========
   bank                 1.5%    0.52%    0.44%    VDD 60,
                                                  VSS 47b
   top                  1.5%    1.25%    1.23%    61
   bank and top         3%      1.76%    --       61
   ===================  ======  =======  =======  ==========

The bank's VSS drop and the worst points were not recorded for runs 60 and
61, so they are given from earlier runs. In the bank (runs 47b and 47e)
the worst drop is 3.61 mV on VDD at a clock buffer
(``clkbuf_5_10_0_clk_regs``) and 3.06 mV on VSS at an SRAM's clock leaf
buffer. In the top (run 58) it is 8.72 mV on VDD at the conflict queue's
register file (5.3, 21.0 um) and 8.59 mV on VSS at the tracker payload's
(836.3, 21.0 um).

8. Reset and test
=================

8.1 Reset
---------

``rst_n`` may be asserted asynchronously. It enters a two-flop synchronizer
beside the west pin and reaches every unit through the same number of
retiming flops, so the whole slice leaves reset in one cycle. The
ring-stop and link-layer port logic that faces the slice must be reset by
the same ``rst_n``, since a reset drops every flit, snoop and ack in flight
at both ends of every port and clears every credit counter. The sequence
in mission mode is listed below by rising edge of ``clk`` (edge 1 is the
first after the event).

.. table:: Reset sequence

   ==================================  ==================================================================
   Edge                                Slice and neighbours
   ==================================  ==================================================================
   3rd after ``rst_n`` falls           every slice output is idle and every slice input is ignored until
                                       the reset ends
   4th after ``rst_n`` rises           the slice leaves reset; inputs sampled up to this edge are ignored
   7th after ``rst_n`` rises           the neighbours' port logic must have left reset
   8th after ``rst_n`` rises           the first edge on which either side may return a credit; the slice
                                       returns its 4 ``link_ack`` credits on each port, one a cycle, and
                                       the neighbours their ``ring_rsp`` and ``link_snp`` credits (4 to
                                       31 each in release 1.0, section 10)
   264th after ``rst_n`` rises         the slice returns its first ``ring_req`` credit, once each bank has
                                       written every set invalid (256 cycles), then one a cycle up to 8
                                       on each port
   ==================================  ==================================================================

The testbench's reset run sees the first request credit 264 cycles
after ``rst_n`` rises, sends a request in the first cycle that the credit
allows, after the first reset and after every reset in mid-traffic, and
checks its response (the bench of run 61's sign-off). A request sent in
that cycle is served like any other. ``BANK_CTRL`` reads 0x00 after every
reset in the base revision and 0x02 in the sparse-victim revision.

8.2 Modes and tester rule
-------------------------

In mission mode ``scan_en`` and ``test_mode`` must be held at 0. In scan
shift both are 1 and the clock runs at 10 ns, and capture is taken at the
shift rate. ``test_mode`` bypasses only the two flops of the reset
synchronizer. The retiming flops behind them stay in the path and every
unit still takes its reset synchronously, so in test mode the slice enters
reset at the third rising edge after ``rst_n`` falls, as in mission mode,
and leaves it at the second rising edge after ``rst_n`` rises, two cycles
earlier than in mission mode. Its ``link_ack`` and ``ring_req`` credits
come two cycles earlier too, at the sixth and the 262nd edge (the
Matara-DIR Interface Specification, section 2.2). Since nothing stretches
the pulse in test mode, ``rst_n`` must then be held low over at least two
rising edges.

The tester changes ``scan_en``, ``test_mode`` and ``rst_n`` just after a
rising edge of ``clk`` and at least 10 ns before the next rising edge, on
entry to shift mode and on the return to mission mode. That rule carries
the multicycle paths on ``scan_en`` and ``test_mode`` and the unchecked
hold of the reset bypass (the Matara-DIR Design Specification, section 8).

8.3 Scan chains
---------------

Every flop except the two of the reset synchronizer is a scan flop, and
every scan flop stage inverts. Chains 0 to 15 pass through the banks (chain
``4b + i`` is chain ``i`` of bank ``b``) and chains 16 to 19 cover the top.
The chains are listed below. The polarity is that of ``scan_out`` against
the bit shifted in at ``scan_in``.

.. table:: Scan chains

   ===================================  ============  =============  ==============  ==============  ================
   Chains                               Base          Sparse-victim  Polarity, base  Polarity,       From
                                                                                     sparse-victim
   ===================================  ============  =============  ==============  ==============  ================
   bank chains 0, 1 and 3 (slice        1,433 flops   1,433 flops    inverting       inverting       run 60
   chains 4b, 4b + 1 and 4b + 3)
   bank chain 2 (slice chains 2, 6,     1,433 flops   1,434 flops    inverting       non-inverting   run 60
   10 and 14)
   slice 16, 17 and 18                  3,160 flops   3,160 flops    non-inverting   non-inverting   run 58
   slice 19                             3,159 flops   3,159 flops    inverting       inverting       run 58
   slice, all chains                    35,567 flops  35,571 flops                                   run 61, the
                                                                                                     sparse-victim
                                                                                                     total derived
   ===================================  ============  =============  ==============  ==============  ================

The new ``SPARSE`` flop of the sparse-victim revision joins bank chain 2
between ``u_select.b3_victim[4]`` and ``[5]`` (run 47e), so that chain has
one flop and one inverting stage more and is non-inverting. The
sparse-victim slice is the base slice's layout with the ECO bank, so its
total is the base slice's with one flop more in each bank. The lengths of
the top's four chains were not recorded for run 61, whose top has the
same 12,639 scan flops as run 58's, so they are given from run 58.

The scan shift simulation passed every chain of the release's four
databases (the base and sparse-victim banks of run 60 and slices of run
61), with no bit lost or inverted. A full load takes as many shift cycles
as the longest chain has flops, 3,160 in run 58 (31.6 us at 10 ns), in
both revisions.

9. Configuration registers
==========================

Software reaches the registers with ``CFG_WR`` and ``CFG_RD`` request flits
on either ring request port, one response each. The register map is
defined in the Matara-DIR Interface Specification, section 3, and is
summarized below (``b`` is the bank, 0 to 3).

.. table:: Configuration registers

   ===========  =================  ====  ============  ==================================================
   Address      Name               Kind  Reset         Use
   ===========  =================  ====  ============  ==================================================
   0x00 + g     ``GROUP_POP[g]``   RW    4             live agents of group ``g`` (0 to 4)
   0x10         ``TRACKERS``       RO    32            number of trackers
   0x11         ``STALE_ACKS``     RW1   0             stale acks dropped; a write clears
   0x12         ``CLEAR_SET``      RW    0             set index for ``BANK_CLEAR``
   0x20 + 8b    ``BANK_CTRL[b]``   RW    0x00 / 0x02   bank control (bits below), reset by revision
   0x21 + 8b    ``WAY_EN[b]``      RW    0xFF          ways that may be filled or chosen as victims
   0x22 + 8b    ``CE_COUNT[b]``    RW1   0             corrected words read; a write clears
   0x23 + 8b    ``UE_COUNT[b]``    RW1   0             uncorrectable words read; a write clears
   0x24 + 8b    ``ERR_INJ[b]``     RW    0             error injection
   0x26 + 8b    ``BANK_CLEAR[b]``  WO    --            invalidate way ``cfgdata[2:0]`` of ``CLEAR_SET``
   ===========  =================  ====  ============  ==================================================

The ``BANK_CTRL`` bits are listed below. Bit 1 is the one new bit of the
sparse-victim revision.

.. table:: BANK_CTRL bits

   ====  ==========  ==============  ==============  ============================================
   Bit   Name        Reset, base     Reset, sparse   Meaning
   ====  ==========  ==============  ==============  ============================================
   0     ``SCRUB``   0               0               write corrected words back to the SRAM
   1     ``SPARSE``  0 (reserved)    1               prefer a not-recently-used victim that holds
                                                     at most one present line
   7:2   --          0               0               reserved, read as 0
   ====  ==========  ==============  ==============  ============================================

A ``BANK_CTRL`` write loads bits 0 and 1 together, with no mask. On the
sparse-victim revision, software that sets ``SCRUB`` must write 0x03 to keep
the new rule, because the base revision's value 0x01 also clears
``SPARSE``. With ``SPARSE`` clear the sparse-victim revision behaves exactly
as the base revision. A write reaches the bank two edges after its
``CFG_ACK`` is sent, so every lookup that enters the slice after the
``CFG_ACK`` has left uses the new value.

10. Sign-off status
===================

Release 1.0 is not signed off. The design is signed off only when one
``make signoff`` run gives SIGNOFF PASS at every level and the project's
own checks pass. Every ``signoff run`` of both levels in both revisions
gave SIGNOFF PASS, the banks in run 60 and the slices in run 61 on the same
bank build, but each was run on its own and not in one ``make signoff``.
Of the project's own checks, flat timing fails. The items that stand open
in ``signoff/pending`` are listed below with their figures.

.. table:: Open items of release 1.0

   ====================  ======================================================  =====
   Item                  Figure                                                  Run
   ====================  ======================================================  =====
   ``flat-timing``       Both modes met, with setup +5.3 ps at SS (mission       61
                         mode, +7.8 ps in the sparse-victim revision) and
                         hold +4.6 ps at FF, but 21,546 endpoints are
                         unconstrained in shift mode at both corners, in
                         both revisions. In that mode the check leaves
                         the registers behind clock gates unclocked, because
                         OpenSTA passes no clock edge through an ICG whose
                         SE pin is held at 1 by the mode's case analysis. It
                         also gives the banks' SRAMs a 5% derate instead of
                         10%. The corrected check has not yet been run on
                         sign-off netlists.
   ``bank-utilization``  56.2% after routing against 52%, for hold buffers       60
                         (56.3% in the sparse-victim bank of run 47e). The
                         frozen netlist with its scan flops and clock tree
                         alone takes 53.8%.
   ``planned-cells``     The locked cell settings (36,000 top, 52,000 bank)      --
                         are not the planned sizes, which are about 48,000
                         synthesized cells at the top (47,820 in run 61) and
                         26,000 in the bank. The size check passes at both
                         levels.
   ====================  ======================================================  =====

Three RTL faults were found in release 1.0, in both revisions, and are
mended on the main branch (commit a295700). The mended RTL has not yet
been laid out or signed off. The faults are these:

* The response and snoop credit counters wrap at 32 credits, so a ring
  stop or link layer with a 32- or 64-entry buffer gets no response or no
  snoop at all. The Matara-DIR Interface Specification (section 2.2) gives
  4 to 255 entries for the ring stop's and the link layer's buffers, but
  release 1.0 holds only up to 31. A chip that integrates release 1.0 must
  keep those buffers at 31 entries or fewer.
* Port 1 of the ingress takes no request while the request at the head of
  port 0 waits.
* A BUSY result can name a tracker that was stamped again between B3 and
  B4, which leaves a way reserved in the wrong set. For a while after it,
  wrong victims are chosen and extra BUSY results are returned. No data is
  lost and the slice does not hang.
