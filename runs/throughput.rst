=====================================
Throughput Runs
=====================================

The sustained workload of the testbench presents a lookup on both ring
request ports in every cycle, with every bank taking exactly two of each
eight consecutive requests. The specification needs 2,000 lookups per
1000 cycles, so the slice may lose no cycle at all.

1. Cause
========

The first RTL reached 1,885 to 1,921. The only stalls at the ports were
request credits withheld by the slice. A per-cycle count of the stall
conditions over the measured window showed two causes.

- Two lookups a cycle need exactly two responses a cycle, but dispatch could
  queue only two responses a cycle, so every cycle in which it found fewer
  than two ready results lost a response-port slot for good. The response
  queue never held more than two flits.
- A tracker stock of two emptied whenever two snooping lookups of one bank
  fell inside the seven-cycle refill loop, and held B0 in 9 to 12% of the
  cycles.

2. Fix
======

Dispatch now queues one response from each bank in a cycle and judges the
queue's room after the previous cycle's releases, and each bank's stock
holds three tracker numbers. The specification and review rows DR-22 and
DR-23 record both.

3. Figures
==========

The steps and their figures are listed below (official workload, and the
range over five workloads of other seeds with eight bench seeds each).

.. table:: Throughput steps

   ======================================  ========  ===========  ============
   Step                                    Workload  Range        Random banks
   ======================================  ========  ===========  ============
   first RTL                               1,930     1,902-1,946  1,799
   two bank credits kept for completions   1,914     1,895-1,944  1,760
   four responses a cycle                  1,916     1,897-1,935  1,783
   room after last cycle's releases        1,964     1,951-1,986  1,839
   stock of three                          1,998     37 of 40     1,912
   grant from the snoop slot               2,000     40 of 40     1,909
   ======================================  ========  ===========  ============

The sustained figure is exactly the requirement, with no margin.
