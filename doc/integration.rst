=====================================
Matara-DIR Integration Notes
=====================================

These notes are for the team that places the slice on the die. The slice is
a hardened block with one clock, one reset and four credit-based flit ports
on each of its north and south edges. Its ports, flits and registers are
defined in the Matara-DIR Interface Specification, and its behaviour in the
Matara-DIR Design Specification.

1. Placement
============

The slice is a 5:1 rectangle placed between the ring stop (north) and the
link layer (south). The ring ports (``ring_``) are on the north edge, the
link ports (``link_``) on the south edge, and ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on the west edge.
The slice uses routing layers up to M7 and leaves M8 and above to the chip.
Its supply pins are M7 straps. Inside the slice, each bank's own signals
use M6 only up to the top of its macro row, and the top's wires run on M6
over the bank's north band. A change to a bank, such as an ECO, must
keep its M6 wiring below that line, which the bank's abstract step checks.

2. Clock and reset
==================

``clk`` is the only clock (1.111 ns in mission mode, 10 ns in scan shift).
The slice's clock tree is balanced from the west pin. The chip's tree should
deliver ``clk`` to the pin with the latency that the slice's timing model
assumes at the port registers.

``rst_n`` may be asserted asynchronously and is synchronized inside the
slice. The ring-stop and link-layer port logic that faces the slice must be
reset by the same ``rst_n``, because a reset drops every flit in flight at
both ends of every port and clears the credit counters. After the reset
ends, the slice returns its request credits once its banks have written
every set invalid, which takes under 300 cycles.

3. Timing budgets
=================

The slice's port budgets are listed below. They are counted from the mean
clock arrival at the slice's port registers.

.. table:: Port budgets

   ============  ==========================  ==========================
   Ports         Input delay (max, min)      Output delay (max, min)
   ============  ==========================  ==========================
   ``ring_*``    445 ps, 0 ps                445 ps, 0 ps
   ``link_*``    555 ps, 0 ps                555 ps, 0 ps
   ============  ==========================  ==========================

Every port is driven by, or drives, a register beside its pin. The driver
assumed at each input is a BUFx2 cell, and the load at each output is 5 fF.

4. Test
=======

In mission mode ``scan_en`` and ``test_mode`` must be held at 0. In scan
shift both are 1 and the clock runs at 10 ns. The slice has 20 scan chains:
chains 0 to 15 pass through the four banks (four each, chain ``4b+i`` in bank
``b``) and chains 16 to 19 cover the top. ``test_mode`` bypasses the reset
synchronizer, so the reset pin controls every flop directly during test.

5. Hand-off views
=================

The views handed over for each revision are the GDS, the LEF abstract, the
Liberty timing models at the slow, typical and fast corners (each written
in a session of its own), the Verilog netlist, the flow's SPEF of the final
database and the SDC of each mode. ``make handoff`` collects them
into ``build/handoff``.
