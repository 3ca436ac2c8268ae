# Matara-DIR

Matara-DIR is one slice of the coarse-vector region directory of a
multi-socket server processor, in ASAP7 at 900 MHz. A slice tracks 256-byte
regions of four lines for 64 caching agents, takes lookups from the ring
stop to its north, sends multicast invalidations to the link layer to its
south, counts the acks and answers the ring stop. It is built as a top,
`dir_slice`, and four copies of the hardened bank partition `dir_bank`
(eight ways by 256 sets in eight 256x64 SRAMs each), 34 SRAMs in all.

![dir_slice, run 61: the flow's final report picture of the routed slice, resized](runs/dir_slice_run61.png)

Matara-DIR is **not signed off**. It is signed off when one `make signoff`
run gives SIGNOFF PASS at every level and the project's own checks pass.
No such run has been made, and the items of the Status section stand open.

The RTL of this commit mends three faults found after release 1.0 (review
findings DR-61 to DR-63) and has not yet been laid out through sign-off.
The figures below are those of release 1.0 (banks of run 60, slices of run
61, commit 3cc460f), whose RTL still has those faults. Each `signoff run`
step and own check was run on its own on that build, not in one
`make signoff` (figures in `runs/signoff.csv`). Coverage and mutants are
of this commit's RTL and testbench. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV
and 33 ps (setup) or 8 ps (hold) uncertainty. Figures that touch the SRAMs
rest on their typical-only views and are estimates. Runs are numbered as
in `runs/table.rst`.

| Target | Limit | Base revision (release 1.0) | Sparse-victim revision (release 1.0) |
|---|---|---|---|
| Bank sign-off, every check, mode and corner | SIGNOFF PASS | **SIGNOFF PASS** (run 60): setup +9.6 ps, hold +5.0 ps, IR drop 0.52%, clock slew 27.8 ps, power 50.5 mW | **SIGNOFF PASS** (run 60): setup +9.5 ps, hold +4.9 ps, 274 cells added and none moved (at most 400) |
| Slice sign-off, every check, mode and corner | SIGNOFF PASS | **SIGNOFF PASS** (run 61): setup +13.3 ps at SS, hold +4.6 ps at FF, no slew miss, DRC, LVS, macros and routing clean, IR drop 1.25% | **SIGNOFF PASS** (run 61): the same layout; frozen 6 of 6 with no change, no cell added at the top, levels read the ECO bank's PASS |
| Uncontended latency | at most 12 cycles | 11 cycles | 11 cycles |
| Sustained rate, evenly spread | at least 2000 lookups per 1000 cycles | 2000 | 2000 |
| Rate with random bank choice | reported | 1909 (1914 on this commit's RTL) | 1909 |
| Slice clock: port-register skew | at most 55.6 ps | 26.4 ps at SS (run 61; 20.0 ps at TT and 17.3 ps at FF in run 60); clock slew 26.9 ps | the same |
| IR drop, each level and their sum | 1.5% a level, 3% in all | bank 0.52%, top 1.25% (VDD), sum 1.76% | the same |
| Bank utilization | 52% | 56.2% routed (**not met**: hold buffers; the frozen netlist, scan and tree alone take 53.8%) | the same |
| Slice outline, channels | 5:1, 141,600 um2, channels at most 12 um | 841.54 x 168.21 um, 5.00:1, 141,555 um2; channels 10 um | the same |
| SLVT share | at most 25% | bank 0.9%, top 1.2% | -- |
| Flat timing, both modes, SS and FF | no negative slack | **not measured** with the corrected check; the check of run 61 read setup +5.3 ps at SS and hold +4.6 ps at FF but left the registers behind clock gates untimed in shift mode and derated the banks' SRAMs by 5% | **not measured**; run 61's check read setup +7.8 ps, hold +4.6 ps |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.8% | bank 100% and 100%, slice 100% and 100% (run 61) |
| Mutants caught | 85% and 70% | bank 93.3% and 95%, slice 93.3% and 100% | bank 100% and 95%, slice 96.7% and 100% (run 61) |
| Scan shift through every chain | no lost or inverted bit | bank 4 chains of 1,433 flops; slice 20 chains, 35,567 flops | bank 1,433 to 1,434 flops; slice 20 chains |
| Four-state, timing exceptions | no unknown control output; a proof or assertion each | none in 1,994 cycles; four of four proved on both levels | -- |
| Placed cells | 4 x 26,000 + about 48,000 (section 11.3) | 4 x 25,267 + 48,812 (taps aside, runs 9 and 33); 47,820 synthesized at the top | 24,476 synthesized in the bank |

The sustained rate is promised for evenly spread requests in the mix of the
testbench's workload, which in every 16 lookups of a bank holds 8 hits that
change nothing apart from nru bits, 4 that add a sharer group, one snoop of
an owner, one snoop of sharers, one miss in a full set and one `EVICT` that
changes nothing.

## Status

The open items are listed below with their best figures and causes. Each
stands in `signoff/pending` except the layout of this commit's RTL, which
no sign-off run has read yet.

| Item | Best figure | Cause |
|---|---|---|
| Layout of this commit's RTL | run 66, in the frozen outlines: both bank revisions gave SIGNOFF FAIL on the record check alone, their figures having moved from those recorded for release 1.0 (base: setup +7.4 ps, hold +5.6 ps; sparse-victim: setup +8.3 ps, hold +5.7 ps, 139 ECO cells; both die 19,449 um2, IR drop 0.56%). Run 67 laid the layout out again from synthesis into an empty build folder and repeated runs 65 and 66 step for step: both banks through their views (base setup +16.16 ps and hold +6.67 ps at the finish, sparse-victim +17.29 ps and +6.49 ps with 132 ECO cells), the slice through detailed route with no violation (803,970 um); the slice's ECO stage was stopped in its first round's route (`runs/mended_rtl.rst`) | the slice's ECO stage (its three rounds), finish and views, the sparse-victim slice, and the single `make signoff` run of both levels with `--record` (which records the new figures) are still to be run on this layout; until then the last finished layout is release 1.0's (commit 3cc460f), which has the three faults |
| Flat timing (`flat-timing`) | not yet run with the corrected check: the mended layout has not reached the slice's views, and release 1.0's sign-off netlists are not at hand (lost with the machine that built them); run 61's check read setup +5.3 ps at SS and hold +4.6 ps at FF in both modes and failed on 21,546 endpoints unconstrained in shift mode | that check held `scan_en` at 1 on the clock gates' SE pins, where OpenSTA passes no clock edge, so the gated registers were untimed in shift mode, and it gave the banks' SRAMs a 5% derate; both are corrected (`make flat-timing-case`) |
| Bank utilization (`bank-utilization`) | 55.3% routed against 52% on this RTL (run 65; sign-off read 55.27% in run 66); 56.2% in release 1.0 (run 60) | hold buffers; the frozen netlist with its scan flops and tree alone takes 53.8% of the frozen outline |
| Planned cells (`planned-cells`) | the size check passes at both levels | the locked cell settings (36,000 top, 52,000 bank) are not the planned sizes of the specification's section 11.3 |

Release 1.0 is the commit tagged `v1.0`, with the flow sources of commit
3cc460f. Each of its `signoff run` steps gave SIGNOFF PASS at both levels
in both revisions, but they were run one at a time, its flat timing check
was the faulty one above, and its RTL has three faults: the response and
snoop credit counters wrap at 32 credits, so a ring stop or link layer
with a buffer of 32 or 64 entries gets no response or snoop at all; port 1
of the ingress takes nothing while port 0's head waits; and a `BUSY`
result can name a tracker stamped again between B3 and B4, which leaves a
way reserved in the wrong set for a while (wrong victims and extra `BUSY`
results, no data lost). A chip that integrates release 1.0 must keep the
ring stop's and the link layer's buffers facing the slice at 31 entries or
fewer. The RTL of this commit mends all three (commit a295700), and the
bench's `contention` and `trackers` runs hold a case for each that fails
on release 1.0.

The bank's routed utilization has stayed at 56% against 52% for
its hold buffers; a balanced bank tree
(`make bank-balanced`, run 50) routed with 875 hold buffers against 5,307,
but even so the frozen netlist with its scan flops and tree comes to
53.8% before any hold repair, so 52% is not reachable in the frozen
outline.

The sparse-victim revision (section 17 of the specification) is made by
patches in `eco/` that `make eco-source` applies to a copy, so that the
base still builds from the frozen sources. The bank's revision
(`make bank-sparse`, `flow/scripts/sparse_eco.tcl`) adds cells and
moves none (274 in release 1.0), and proves the changed register inputs
against the patched RTL before routing (`runs/bank_sparse_eco.rst`). The
slice's revision keeps the base slice's layout with the ECO bank's views
and GDS; its frozen check now starts from the base's final DEF.

The RTL is frozen at commit 9042cbd, with two changes since: registers
that synthesis had merged across the banks are kept apart (the north
spine's broadcast fields and the top's reset registers, review finding
DR-39, commits f09f83b and 20c84c3), and the three faults above are
mended (DR-61 to DR-63, commit a295700). The top's planned size is derived by
unit in the specification (section 11.3), and `TRACKERS` stays at 32
(section 14.3). The exceptions inside the one clock are listed with their
grounds in the specification (reset, clocking and modes);
`make check-exceptions` proves their structural part, and the testbench
and the scan shift simulation assert the tester rule that the multicycle
on `scan_en` and `test_mode` rests on.

Known weaknesses, besides the misses above: the slice's ECO rounds stop
on DRT-1231 at scan pins that no repair touched (a scan enable in run 58,
a scan input in run 60, three different scan pins in three tries of run
61's third round, whose route of 7 nets met 1,572 violations over the
whole slice in its first pass), and so did the bank's first round on both
of run 62's routes (a data input and a scan enable). A round is now run
again with the named pins' nets routed anew, twice at most; on run 62's
bank the second such try routed clean in 1 h 43 min. Where the tries
fail, the last one routes every net again, so the final wires are a
route that no round has timed, only the finish and sign-off; the cause of those first-pass violations in a
route of a few nets is not known; each ECO round's detailed route goes
over the whole die although it routes few nets; hold repair in an ECO round can
take the whole wire off a net whose pins it leaves unchanged (one scan link
of the sparse-victim bank in run 66, cause inside the repair not known),
and such a net is routed again with the changed ones; a stage's digest includes its run targets
with absolute script paths, so the build cache serves only a checkout at
the path that built it, and a checkout elsewhere runs the ECO stages
again; the slice's first ECO round opens a gap of four rows in one
channel's blockage for its buffers, so that channel is no longer wholly free of cells; the
sign-off IR check loads a hardened bank at the middle of each supply pin,
which the top's strap positions follow; the slice's own abstract leaves
its 1.08 um core margin unobstructed, so the integration notes ask the
chip to keep out of the whole outline; the protocol models do not explore
the sparse victim choice, and keep one request outstanding an agent, so
they do not explore agent rule 1's use of `txn`; two mutants survive the ECO revision's bench
(sign-off's draw), both of which by a reading of the RTL never reach a
port; two survive the base slice's draw (a conflict-queue address bit
and the test-mode reset bypass) and two the bank's (a busy-table
comparison, and bit 0 of B4's wait way stuck at 1, which changes only the
way field of a `BUSY` result, a field that the top never reads); the
OpenROAD build of this machine differs from the one that laid out release
1.0 (its place_macro truncates locations and counts a shared edge as an
overlap), so the committed flow no longer rebuilds release 1.0's
databases exactly; the balanced bank tree has not been through
its ECO stage; that the committed scripts reproduce run 47's bank is
shown by run 60's figures, not by a comparison of the GDS, since run
47's was lost with its machine; the
second legalization that moved run 16's cells 9.9 um on average is not
explained; the test-mode reset bypass has no hold check, for which the
tester rule stands in; and the contention case for MC-2 has never been
seen failing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`dir_slice`, `dir_bank` and their units) |
| `models/` | simulation models of the SRAM macros |
| `tb/` | self-checking slice testbench and its runner |
| `model/` | Python reference model, case generator and Murphi protocol models |
| `tests/cases/` | case files generated by the reference model |
| `flow/` | constraints by mode, flow settings and hook scripts for both levels |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | design descriptions read by sign-off |
| `scripts/` | the project's own checks and the stage runner |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also
needs the Debian package `rumur`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
testbench, coverage and mutant checks of both levels, the sparse-victim
revision's testbench on its patched copy, the flat timing check on its
small case (passing and failing), the bank through
placement with the floorplan and placement checks, the bank's abstract, the
slice's synthesis, and the early sign-off of both levels. It takes about
half an hour on 8 threads. The main targets are listed below.

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models |
| `make bank-place`, `make bank` | the bank through placement, or to GDS |
| `make slice-place`, `make slice` | the slice top through placement, or to GDS |
| `make bank-views` | the bank to GDS and its timing views from the routed bank, one corner a session |
| `make four-state`, `make bank-scan-shift` | the project's four-state and scan shift simulations |
| `make own-checks` | SLVT share, outline and channels, IR split and flat timing of both revisions, the timing exceptions, and each slice revision's bank cell against both banks' GDS, on the final databases |
| `make flat-timing-case` | the flat timing check on a small synthesized slice and bank with gated scan chains (`scripts/flat_timing_case.py`, `tests/flat_timing/`), which it must pass, and on the same case with one register clocked from a register output, which it must fail (about 25 s) |
| `make bank-balanced` | the bank with its balanced clock tree, from the base placement, as the variant `bal` |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks (hours, outside CI) |
| `make eco-source`, `make eco-bench`, `make eco-compare` | the sparse-victim revision's patched copy in `build/eco/sparse`, its testbench, and both revisions' ports compared with the bit cleared |
| `make handoff` | builds both revisions and collects, for each level, the database, GDS, netlist, LEF, Liberty and SPEF at every corner and the SDC of each mode into `build/handoff/base/` and `build/handoff/sparse/` |
| `make ci` | what CI runs |

Each flow stage runs again only when the content of its inputs changes
(`scripts/flow_stage.py`). `build/` may be a link to a cache folder.
Between detailed routing and the finish, each level has an ECO stage
(`make bank-eco`, `make slice-eco`) in two rounds. In each, parasitics
are extracted from the routed wires in a session of their own, slew,
setup and hold are repaired on them, and only the nets whose cells
changed are routed again. The second round repairs the first one's
result, since the repairs time the nets that they create without
parasitics. If a round's router stops on a pin without an access point
(DRT-1231, seen on the slice's routed database of run 39 and the balanced
bank of run 50), the round runs again with the nets on the named pins
routed anew as well, twice at most, and then once more with every net
routed again from its guides (`flow/scripts/eco_reroute_all.tcl`); the slice's first round
always does so (run 43, 1 h 41 min on 12 threads). In each of the
slice's rounds, before the stock repairs, `flow/scripts/slice_eco_repair.tcl`
reads the SDC again on the routed wires, so that the ports' budgets count
from the reference register as the routed clock places it, and repairs
slew with sizes and buffers free; its first round also buffers the nets
that cross the bank row at the middle of their channel. The slice's ECO
stage then has a third round (`flow/scripts/slice_eco_size.tcl`) that
makes no net: on the second round's extracted wires it gives drivers a
lower-threshold or stronger master, moves a repeater across the bank row
into its channel's gap, and repairs setup by threshold swaps and upsizing
alone, choosing in one session and making the changes in another, where
threshold swaps keep their wires. Its route runs again after DRT-1231
with the named pins' nets cleared, three times at most, and then with
every net routed again. Where an input changes
in a way that cannot alter a stage's result (a comment, a hook left unset),
`scripts/flow_stage.py --restamp REASON` records the present inputs for the
existing result and logs the reason beside the stamps; the base bank's
stamps were so written (`runs/bank_closure.rst` section 3).
