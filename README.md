# Matara-DIR

Matara-DIR is one slice of the coarse-vector region directory of a
multi-socket server processor, in ASAP7 at 900 MHz. A slice tracks 256-byte
regions of four lines for 64 caching agents, takes lookups from the ring
stop to its north, sends multicast invalidations to the link layer to its
south, counts the acks and answers the ring stop. It is built as a top,
`dir_slice`, and four copies of the hardened bank partition `dir_bank`
(eight ways by 256 sets in eight 256x64 SRAMs each), 34 SRAMs in all.

![dir_slice with its four banks' layout merged, run 60](runs/dir_slice_run60.png)

The targets of the specification, and what sign-off measured on run 60
(commit aa2f662, the build that `make signoff` makes, with each of its
`signoff run` steps and own checks run on its own on that build rather than
in one `make signoff`; figures in `runs/signoff.csv`), are listed below. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV
and 33 ps (setup) or 8 ps (hold) uncertainty. Figures that touch the SRAMs
rest on their typical-only views and are estimates. Runs are numbered as
in `runs/table.rst`.

| Target | Limit | Base revision (run 60) | Sparse-victim revision (run 60) |
|---|---|---|---|
| Bank sign-off, every check, mode and corner | SIGNOFF PASS | **SIGNOFF PASS**: setup +9.6 ps, hold +5.0 ps, IR drop 0.52%, clock slew 27.8 ps, power 50.5 mW | **SIGNOFF PASS**: setup +9.5 ps, hold +4.9 ps, 274 cells added and none moved (at most 400) |
| Slice sign-off, every check, mode and corner | SIGNOFF PASS | **not met** (SIGNOFF FAIL): setup -44.8 ps at SS on one path between two taps, 8 slew misses at SS (worst 351.4 ps against 320 ps) and 1 at TT and FF; hold +4.2 ps, IR drop 1.25%, DRC, LVS, macros and routing clean; the two rows under which nothing failed any more (drc, macros) are removed since | **not met** (SIGNOFF FAIL): the same layout and the same two misses; frozen 6 of 6 with no change, no cell added at the top, levels read the ECO bank's PASS; drc and macros failed only on the two rows that were removed during the run |
| Uncontended latency | at most 12 cycles | 11 cycles | 11 cycles |
| Sustained rate, evenly spread | at least 2000 lookups per 1000 cycles | 2000 | 2000 |
| Rate with random bank choice | reported | 1909 | 1909 |
| Slice clock: port-register skew | at most 55.6 ps | 26.4 ps at SS, 20.0 ps at TT, 17.3 ps at FF; clock slew 27.0 ps | the same |
| IR drop, each level and their sum | 1.5% a level, 3% in all | bank 0.52%, top 1.25% (VDD), sum 1.76% | the same |
| Bank utilization | 52% | 56.2% routed (**not met**: hold buffers; the frozen netlist, scan and tree alone take 53.8%) | the same |
| Slice outline, channels | 5:1, 141,600 um2, channels at most 12 um | 841.54 x 168.21 um, 5.00:1, 141,555 um2; channels 10 um | the same |
| SLVT share | at most 25% | bank 0.9%, top 1.2% | -- |
| Flat timing, both modes, SS and FF | no negative slack | **not met**: setup -44.8 ps at SS in mission mode (TNS -55.5 ps, the path above); hold +4.7 ps; shift mode met | **not met**: setup -44.8 ps (TNS -59.0 ps); hold +4.7 ps; shift mode met |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.8% | bank 100% and 100%, slice 100% and 100% |
| Mutants caught | 85% and 70% | bank 93.3% and 95%, slice 90% and 100% | bank 100% and 95%, slice 96.7% and 100% |
| Scan shift through every chain | no lost or inverted bit | bank 4 chains of 1,433 flops; slice 20 chains, 35,567 flops | bank 1,433 to 1,434 flops; slice 20 chains |
| Four-state, timing exceptions | no unknown control output; a proof or assertion each | none in 1,994 cycles; four of four proved on both levels | -- |
| Placed cells | 4 x 26,000 + about 48,000 (section 11.3) | 4 x 25,267 + 48,812 (taps aside, runs 9 and 33); 47,820 synthesized at the top | 24,476 synthesized in the bank |

## Status

Release 1.0 is not marked: the slice is not signed off in either revision (run 60).

The bank is signed off in both revisions, in the same `make signoff` run
as the rest of the table. Its routed utilization is 56% against 52%, for
its hold buffers, and stays open (`signoff/pending`); a balanced bank tree
(`make bank-balanced`, run 50) routed with 875 hold buffers against 5,307,
but even so the frozen netlist with its scan flops and tree comes to
53.8% before any hold repair, so 52% is not reachable in the frozen
outline.

The slice's run 58 closed what run 45 had left on the clock (the drawn
trunk, port-register skew 25.0 ps against 79.6 ps), the grid (IR drop
1.25% against 2.38% and 42.65%), LVS and hold, and failed on four items,
each traced to its cause in `runs/slice_clock_trunk.rst` section 10.
Run 60 built both levels again from an empty build folder (the earlier
one was lost with its machine), with the trunk's M6 and M7 drawn at three
times the minimum width from the tree on and the slice's own repairs
inside its ECO rounds (`flow/scripts/slice_eco_repair.tcl`). The bank
repeats run 47's figures at every step and both its revisions pass
sign-off again (`runs/bank_closure.rst` section 4). The slice's sign-off
on run 60 now passes DRC (no M6.W.3 marker), the macro check (the unused
abstract is removed), LVS, IR drop (1.25%), the clocks (port-register
skew 26.4 ps at SS) and hold (+4.2 ps), and fails on two items
(`runs/slice_clock_trunk.rst` section 13): setup -44.8 ps at SS on one
path between the north 1 and north 2 registers' taps, and 8 slew misses
at SS (worst 351.4 ps against 320 ps; 22, worst 698.6 ps, in run 58).
Both trace to the ECO stage's second round: its repairs read +11.0 ps
with the nets that they had made unparasitic (a BUFx2 that it inserted
drives the failing path), and its route stopped on DRT-1231 and routed
every net again, so that no round timed the wires that sign-off reads.
The next step is a last round that changes no net (threshold-voltage
swaps and sizes, timed on the extraction of the route before it), and
a DRT-1231 fallback that clears only the wires of the nets at the pin
without access instead of every net's. `signoff/pending` lists each open
item with its figure and cause.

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

Known weaknesses, besides the misses above: the slice's second ECO
round stops on DRT-1231 at a scan pin that no repair touched (a scan
enable in run 58, a scan input in run 60), and the fallback then routes
every net again (1 h 34 min on 14 threads in run 60), after the round's
last repair; each ECO round's detailed route goes over the whole bank
although it routes few nets; a stage's digest includes its run targets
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
revision's testbench on its patched copy, the bank through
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
that cross the bank row at the middle of their channel. Where an input changes
in a way that cannot alter a stage's result (a comment, a hook left unset),
`scripts/flow_stage.py --restamp REASON` records the present inputs for the
existing result and logs the reason beside the stamps; the base bank's
stamps were so written (`runs/bank_closure.rst` section 3).
