IR drop
=======

The sign-off command's ir check runs since the lock gave the macros offsets above zero: +2.88 mW a bank
(``fakeregfile_128x64``) and +4.88 mW for the ring (``fakeram7_64x256``), the specification's 3 mW and 5 mW
less each model's leakage of 0.129 mW. The check solves the static drop of each rail at SS power, fed at
the 54 VDD and 45 VSS bump points of ``signoff/rmm.toml``, against the specification's 3%.

Power with gated macro clocks
-----------------------------

From the power check's instance table (``power/instances.tsv``) of the thirteenth whole run
(``build/signoff_runs/full13``, route 13, commit 339578c), at SS with the workload's activity. The table
holds each macro's Liberty power, to which the check adds the offset.

==========================  ===============  ===========  ===============  ======================
macro                       Liberty power    offset       total            specification
==========================  ===============  ===========  ===============  ======================
bank 0                      0.594 mW         +2.88 mW     3.474 mW         at least 3 mW
bank 1                      0.583 mW         +2.88 mW     3.463 mW         at least 3 mW
bank 2                      0.586 mW         +2.88 mW     3.466 mW         at least 3 mW
bank 3                      0.592 mW         +2.88 mW     3.472 mW         at least 3 mW
bank 4                      0.581 mW         +2.88 mW     3.461 mW         at least 3 mW
bank 5                      0.583 mW         +2.88 mW     3.463 mW         at least 3 mW
bank 6                      0.591 mW         +2.88 mW     3.471 mW         at least 3 mW
bank 7                      0.586 mW         +2.88 mW     3.466 mW         at least 3 mW
ring                        0.152 mW         +4.88 mW     5.032 mW         at least 5 mW
==========================  ===============  ===========  ===============  ======================

A bank's Liberty power is 0.129 mW of leakage and about 0.46 mW for the clock edges of its reads and writes,
now that each clock pin runs only when its port is enabled (commit 29be4f3). The ring, accessed once a slice,
adds 0.024 mW to its leakage. Before the gates the models gave 5.84 mW a bank and 2.98 mW for the ring,
nearly all of it the 1.345 pJ of each edge of a free-running clock.

=============================  ===========================  ===========================
figure                         route 11, ungated            route 13, gated
=============================  ===========================  ===========================
each bank, Liberty             5.838-5.839 mW               0.581-0.594 mW
ring, Liberty                  2.982 mW                     0.152 mW
logic, clock tree, leakage     6.19 mW                      5.69 mW
block, Liberty alone           55.88 mW                     10.54 mW
block, with today's offsets    83.80 mW                     38.46 mW
=============================  ===========================  ===========================

The route 11 figures are from the power table of the twelfth run (``build/signoff_runs/full12``), with
today's offsets added by hand. That run had the earlier offsets and could not finish its power check.

Drop per rail
-------------

From the ir check of the same run. The worst node of each rail is a supply pin of a bank in the north row.

=====  =================  ================================================  ======================
rail   worst drop         place                                             margin to 3%
=====  =================  ================================================  ======================
VDD    1.63% (10.26 mV)   bank 1 supply pins, x = 49.9 um, y = 117.0 um     1.37 points (8.6 mV)
VSS    2.19% (13.79 mV)   bank 2 supply pins, x = 62.3 um, y = 116.6 um     0.81 points (5.1 mV)
=====  =================  ================================================  ======================

The worst standard cell lies in the top row on both rails (VDD 1.42% at x = 43.3 um, VSS 1.95% at
x = 43.1 um). Both rails pass with margin, so the grid was not changed. The same check on route 12, the
first layout with the gates (``build/signoff_runs/pwr12``, 38.46 mW), gave the same two figures.

Not done: current density is not judged, and the macros' power rests on typical-only models.

History: the stand-in analysis
------------------------------

The rest of this record is from before the correction of the lock, when the command refused the bank
offset and a project analysis stood in. That analysis (``scripts/ir_drop.tcl`` with ``make ir-drop`` and
``make ir-drop-case``) was retired once the command's own check ran, since the project writes no copy of a
check that the command makes.

The specification's limits now give the macros offsets that sign-off adds to each macro's own Liberty
power: -2.7 mW for a bank (``fakeregfile_128x64``) and +2.1 mW for the ring (``fakeram7_64x256``). Before,
the offsets were +3.0 and +5.0 mW, which counted each bank at 8.8 mW, and the grid missed 3% on both rails
(4.09% and 5.47%, sixth sign-off run).

Sign-off cannot use the new offsets. Its power check stops on the negative one::

    OPEN  power   0 of 1 items passed, 607 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir      0 of 1 items passed, 607 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

In a scratch copy of the project with the bank offset set to +0.3 mW, the same two checks ran on route 5 and
the power check passed (60.54 mW), so the sign of the offset alone stops them. Both items stand in
``signoff/pending`` as faults of the command, and ``make ir-drop`` (``scripts/ir_drop.tcl``) stands in for the
IR figure.

Macro power
~~~~~~~~~~~

From the power check's instance table (``power/instances.tsv``) of the whole sign-off run on route 6, at SS
with the workload's activity. The table holds each macro's Liberty power, and the locked offset is added.

==========================  ===============  =============  ========  ======================
macro                       Liberty power    locked offset  total     specification
==========================  ===============  =============  ========  ======================
banks 0 to 7, each          5.838-5.839 mW   -2.7 mW        3.139 mW  3 mW a bank
ring                        2.982 mW         +2.1 mW        5.082 mW  5 mW
==========================  ===============  =============  ========  ======================

Each sum lies at or above the specification's figure and less than 0.3 mW over it, so the locked figures
state the requirement. With the logic's 5.90 mW the block draws 36.09 mW for the analysis.

Stand-in analysis
~~~~~~~~~~~~~~~~~

The analysis reads the routed DEF, gives every instance its power from the same table with the locked
offsets added to the macros, feeds each rail at the bump points of ``signoff/rmm.toml`` (1.6 um squares on
the M9 straps, 54 for VDD and 45 for VSS, three points under each 16 um pad), takes the kit's sheet and via
resistances (M8 and M9 at M7's 0.401 ohm a square, as sign-off counts them), and solves the static drop of
each rail. It fails above the specification's 3%. It refuses a power table that lacks a cell of the layout.

We calibrated it against sign-off on route 5 and again on route 11, each time with the same power table and
the +0.3 mW bank offset of a scratch copy of the lock, with which the sign-off command runs. On route 11 the
command was version 1.6d (``signoff run --only power,ir`` in a scratch clone, where the power check passed),
and the stand-in's run is the test case ``tests/cases/ir_drop/bank_plus_0_3.txt`` (``make ir-drop-case``):

=========  =======  ==========================  ================
layout     rail     sign-off ir check           stand-in
=========  =======  ==========================  ================
route 5    VDD      3.18% (20.0 mV)             3.03% (19.1 mV)
route 5    VSS      3.85% (24.3 mV)             3.56% (22.4 mV)
route 11   VDD      3.15% (19.8 mV)             3.02% (19.1 mV)
route 11   VSS      3.95% (24.9 mV)             3.55% (22.4 mV)
=========  =======  ==========================  ================

The stand-in reads up to 0.4 points low, about a tenth of the figure, and its worst nodes lie elsewhere. Sign-off put the worst VDD node
at the south edge (68.9, 4.1 um) and the worst VSS node at the north edge (37.8, 131.8 um), the stand-in at
the north edge (68.7, 132.0 um) and on bank 2 (62.3, 116.6 um). The two attach the bump points to the straps
in their own ways, and we did not trace the difference further. The offsets of the earlier lock make it fail, as the test case
``tests/cases/ir_drop/earlier_lock.txt`` shows (3.98% and 5.08%, ``make ir-drop-case``).

Results
~~~~~~~

========  =====  =================  ===================================  ======================
layout    rail   worst drop         place                                margin to 3%
========  =====  =================  ===================================  ======================
route 6   VDD    2.06% (13.0 mV)    north edge, x = 68.7 um, y = 132.0   0.94 points (5.9 mV)
route 6   VSS    2.03% (12.8 mV)    north edge, x = 43.7 um, y = 131.8   0.97 points (6.1 mV)
route 8   VDD    2.06% (13.0 mV)    north edge, x = 68.7 um, y = 132.0   0.94 points (5.9 mV)
route 8   VSS    2.06% (13.0 mV)    north edge, x = 43.7 um, y = 131.8   0.94 points (5.9 mV)
route 9   VDD    1.66% (10.5 mV)    north edge, x = 38.7 um, y = 131.5   1.34 points (8.5 mV)
route 9   VSS    1.84% (11.6 mV)    bank 2, x = 62.3 um, y = 116.6       1.16 points (7.3 mV)
route 10  VDD    2.07% (13.0 mV)    north edge, x = 68.7 um, y = 132.0   0.93 points (5.9 mV)
route 10  VSS    2.05% (12.9 mV)    north edge, x = 43.7 um, y = 131.8   0.95 points (6.0 mV)
route 11  VDD    2.07% (13.0 mV)    north edge, x = 68.7 um, y = 132.0   0.93 points (5.9 mV)
route 11  VSS    2.05% (12.9 mV)    north edge, x = 43.7 um, y = 131.8   0.95 points (6.0 mV)
========  =====  =================  ===================================  ======================

Route 11 is the final layout (power table of ``build/signoff_runs/full12``, 36.38 mW: 3.14 mW in each bank,
5.08 mW in the ring and 6.19 mW of logic; route 10 gave 36.39 mW from ``build/signoff_runs/full11``). Scaled by the route 11
calibration (VDD by 3.15/3.02, VSS by 3.95/3.55), the rails would read about 2.16% and 2.28% there. The worst nodes lie in the top row of cells or on bank 2,
north of the last bump row, where the straps carry current farthest from a feed point. The grid was not
changed, since at the specification's macro power it keeps the margin above. The one earlier trial of wider
M8 and M9 straps had broken the spacing rules.

Not done: the drop under the calibration error is estimated, not measured by sign-off, and
current density is not judged.
