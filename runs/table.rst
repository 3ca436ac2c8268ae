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
