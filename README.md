# Matara-DIR

Matara-DIR is one slice of the coarse-vector region directory of a
multi-socket server processor, in ASAP7 at 900 MHz. A slice tracks 256-byte
regions of four lines for 64 caching agents, takes lookups from the ring
stop to its north, sends multicast invalidations to the link layer to its
south, counts the acks and answers the ring stop. It is built as a top,
`dir_slice`, and four copies of the hardened bank partition `dir_bank`
(eight ways by 256 sets in eight 256x64 SRAMs each), 34 SRAMs in all.

![dir_slice, run 61: the flow's final report picture of the routed slice, resized](runs/dir_slice_run61.png)

The targets of the specification, and what sign-off measured on run 61
(run 60's build with the slice's third ECO round, commit 3cc460f; each
`signoff run` step and own check of `make signoff` was run on its own on
that build rather than in one `make signoff`, and the bank's sign-off is
run 60's on the same bank build; figures in `runs/signoff.csv`), are
listed below. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV
and 33 ps (setup) or 8 ps (hold) uncertainty. Figures that touch the SRAMs
rest on their typical-only views and are estimates. Runs are numbered as
in `runs/table.rst`.

| Target | Limit | Base revision (run 61) | Sparse-victim revision (run 61) |
|---|---|---|---|
| Bank sign-off, every check, mode and corner | SIGNOFF PASS | **SIGNOFF PASS**: setup +9.6 ps, hold +5.0 ps, IR drop 0.52%, clock slew 27.8 ps, power 50.5 mW | **SIGNOFF PASS**: setup +9.5 ps, hold +4.9 ps, 274 cells added and none moved (at most 400) |
| Slice sign-off, every check, mode and corner | SIGNOFF PASS | **SIGNOFF PASS**: setup +13.3 ps at SS, hold +4.6 ps at FF, no slew miss, DRC, LVS, macros and routing clean, IR drop 1.25% | **SIGNOFF PASS**: the same layout; frozen 6 of 6 with no change, no cell added at the top, levels read the ECO bank's PASS |
| Uncontended latency | at most 12 cycles | 11 cycles | 11 cycles |
| Sustained rate, evenly spread | at least 2000 lookups per 1000 cycles | 2000 | 2000 |
| Rate with random bank choice | reported | 1909 | 1909 |
| Slice clock: port-register skew | at most 55.6 ps | 26.4 ps at SS (run 61; 20.0 ps at TT and 17.3 ps at FF in run 60); clock slew 26.9 ps | the same |
| IR drop, each level and their sum | 1.5% a level, 3% in all | bank 0.52%, top 1.25% (VDD), sum 1.76% | the same |
| Bank utilization | 52% | 56.2% routed (**not met**: hold buffers; the frozen netlist, scan and tree alone take 53.8%) | the same |
| Slice outline, channels | 5:1, 141,600 um2, channels at most 12 um | 841.54 x 168.21 um, 5.00:1, 141,555 um2; channels 10 um | the same |
| SLVT share | at most 25% | bank 0.9%, top 1.2% | -- |
| Flat timing, both modes, SS and FF | no negative slack | setup +5.3 ps at SS, hold +4.6 ps at FF, both modes met; the check **fails** on 21,546 endpoints that it finds unconstrained in shift mode, not yet classified (`signoff/pending`) | setup +7.8 ps, hold +4.6 ps; the same 21,546 unconstrained endpoints |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.8% | bank 100% and 100%, slice 100% and 100% |
| Mutants caught | 85% and 70% | bank 93.3% and 95%, slice 90% and 100% | bank 100% and 95%, slice 96.7% and 100% |
| Scan shift through every chain | no lost or inverted bit | bank 4 chains of 1,433 flops; slice 20 chains, 35,567 flops | bank 1,433 to 1,434 flops; slice 20 chains |
| Four-state, timing exceptions | no unknown control output; a proof or assertion each | none in 1,994 cycles; four of four proved on both levels | -- |
| Placed cells | 4 x 26,000 + about 48,000 (section 11.3) | 4 x 25,267 + 48,812 (taps aside, runs 9 and 33); 47,820 synthesized at the top | 24,476 synthesized in the bank |

The sustained rate is promised for evenly spread requests in the mix of the
testbench's workload, which in every 16 lookups of a bank holds 8 hits that
change nothing apart from nru bits, 4 that add a sharer group, one snoop of
an owner, one snoop of sharers, one miss in a full set and one `EVICT` that
changes nothing.

## Status

Release 1.0 is the commit tagged `v1.0`, whose flow sources are those of
commit 3cc460f (run 61): both levels give SIGNOFF PASS in both
revisions (the banks in run 60, the slices in run 61 on the same bank
build). It was not reached in one `make signoff` invocation: each
`signoff run` step and own check was run on its own, as the stages
finished. Three items stay open in `signoff/pending` without failing
sign-off: the bank's routed utilization (56.2% against 52%), the planned
cell counts that the locked limits misstate, and the project's flat
timing check, which meets setup and hold in both modes but counts
21,546 endpoints unconstrained in shift mode that are not yet
classified.

The bank's routed utilization is 56% against 52%, for
its hold buffers, and stays open (`signoff/pending`); a balanced bank tree
(`make bank-balanced`, run 50) routed with 875 hold buffers against 5,307,
but even so the frozen netlist with its scan flops and tree comes to
53.8% before any hold repair, so 52% is not reachable in the frozen
outline.

Run 60 built both levels again from an empty build folder, with the
trunk's M6 and M7 drawn at three times the minimum width and the slice's
own repairs inside its ECO rounds; its slice failed sign-off on setup
(-44.8 ps, one path through a buffer that the second ECO round had
inserted unparasitic) and 8 slew misses. Run 61 added a third ECO round
that makes no net (`flow/scripts/slice_eco_size.tcl`,
`runs/slice_clock_trunk.rst` section 15): on the second round's
extracted wires, where it read sign-off's figures exactly, threshold
swaps, three resized drivers and one repeater moved into a channel's gap
took setup to +11.8 ps. Its small route stopped on DRT-1231 at
untouched scan pins, so every net was routed again, and a last pass on
that route's own extraction swapped one driver to SLVT for the three
slew pins that it left. The finish read +13.90 ps and sign-off +13.3 ps.

The sparse-victim revision (section 17 of the specification) is made by
patches in `eco/` that `make eco-source` applies to a copy, so that the
base still builds from the frozen sources. The bank's revision
(`make bank-sparse`, `flow/scripts/sparse_eco.tcl`) adds 274 cells and
moves none, proves the changed register inputs against the patched RTL
before routing, and is signed off (`runs/bank_sparse_eco.rst`). The
slice's revision keeps the base slice's layout with the ECO bank's views
and GDS; its frozen check now starts from the base's final DEF.

The RTL is frozen at commit 9042cbd, with one change since: registers
that synthesis had merged across the banks are kept apart (the north
spine's broadcast fields and the top's reset registers, review finding
DR-39, commits f09f83b and 20c84c3). The top's planned size is derived by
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
whole slice in its first pass), and the fallback then routes every net
again, so the final wires are a route that no round has timed, only
the finish and sign-off; the cause of those first-pass violations in a
route of a few nets is not known; each ECO round's detailed route goes
over the whole die although it routes few nets; a stage's digest includes its run targets
with absolute script paths, so the build cache serves only a checkout at
the path that built it, and a checkout elsewhere runs the ECO stages
again; the slice's first ECO round opens a gap of four rows in one
channel's blockage for its buffers, so that channel is no longer wholly free of cells; the
sign-off IR check loads a hardened bank at the middle of each supply pin,
which the top's strap positions follow; the slice's own abstract leaves
its 1.08 um core margin unobstructed, so the integration notes ask the
chip to keep out of the whole outline; the protocol models do not explore
the sparse victim choice; two mutants survive the ECO revision's bench
(sign-off's draw), both of which by a reading of the RTL never reach a
port; three survive the base slice's draw (a conflict-queue address bit,
a busy-table comparison in bank 3, and the test-mode reset bypass), and
no case for them has been added, since the base testbench is frozen; the balanced bank tree has not been through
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
bank of run 50), the round runs once more with every net routed again from
its guides (`flow/scripts/eco_reroute_all.tcl`); the slice's first round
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
