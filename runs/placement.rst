First placements
================

The first runs took the full netlist through the floorplan, the scan swap, global placement and detailed placement
(``make floorplan-check``, 4 threads, about 60 s). Timing is read at SS with the scan flops, clock gates, 5% OCV
and 10% on the macros, with ideal clocks.

Lost crossing bounds after the scan swap
----------------------------------------

In the first placed run the export FIFO's crossing paths showed -424 ps. The scan swap replaces every flop, and
the exceptions of the constraints named the old flops' pins, so the ``set_max_delay`` bounds on the FIFO pointers
and entries were gone and the paths were timed as ordinary single-cycle paths between asynchronous clocks. The
swap hook now reads the constraints again once the flops are replaced (commit 0a6180d), and the crossing bounds
came back with at least +554 ps.

Banned cells from the floorplan's resizing
------------------------------------------

A test layout held 5,115 xp33 cells. The floorplan stage resized cells before any do-not-use list was set, and
the list reached the tools as several lines. The list is now one line and is applied before the floorplan's
resizing (commits 1fdc7ec and d53630d). The port buffers, which had been SLVT delay cells, are ``BUFx2``.

Setup repair after detailed placement
-------------------------------------

============================  ============  =============
run                           WNS (ps)      TNS (ps)
============================  ============  =============
placed, no repair             +33.3         0
placed, setup repair          +97.06        0
============================  ============  =============

The worst paths after repair are the burst channels' saturating accumulators
(``u_burst.g_channel[2].u_channel.accumulator[13]`` at +97.06 ps). The export clock's worst path has +422 ps. A
trial global route of the placed design showed no overflow, with the tightest spot at 100% of capacity at (45.6, 28.5) um. Hold was not judged before the clock tree.

Outline
-------

The netlist held 49,524 cells. With scan flops counted the cell area is 9,644.8 um2, and the macros with the parts
of their halos inside the core take 5,240.3 um2, so the core is 170.856 x 131.49 um (1.299:1) and utilization by
the rule of finding D10 is 56.00%. Taps and repair buffers bring the placed utilization to 58.74%.
