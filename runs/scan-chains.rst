Scan chains along the clock tree
================================

Route 5 carried 16,499 hold cells, 14,092 of them on scan inputs. The chains were stitched by place after the
first global placement, and neighbours on a chain often sat behind different clock gates or on leaves whose
common point was high in the tree. With 5% derates on the unshared part of the clock path, such a hop misses
hold by 30 to 50 ps at FF, and an SDFH flop gives only about 25 ps of clock-to-output over its scan input hold
time. Route 6 changes the chains at their cause, in two steps, and leaves the rest of the flow as it was.

- At placement (``flow/scan_stitch.tcl``) the core flops are ordered by the clock gate that drives them, the
  gates by the centre of their flops on the serpentine, and each gate's flops by place. The 15 core chains
  are equal slices of that order, so a chain changes gated branch once a gate (256 gates in the core, 2 in the
  export domain). Each chain starts and ends on the two lowest flops of its own strip of the core, so that the
  pin placer puts both scan pins close to them on the south edge. The end flop is never one whose data comes
  from a port or the other clock.
- After the tree is built and before hold repair (``flow/scan_reorder.tcl``), each chain keeps its flops and
  its first and last flop, and the flops between are put in the depth-first order of the built tree. Flops
  next to each other on a chain then share a leaf or branch off close to it. 13,901 scan inputs moved, and
  46 buffers that only fed a moved scan input were removed.

The chains stay balanced (1,271 or 1,272 core flops, 159 export flops), the floorplan and scan check on the
placed DEF passes all 47 items, and the scan shift simulation of the routed netlist passes (256 bits through
each of 16 chains, 1,528 shift cycles).

Hold cells by place
-------------------

Counted on the routed layouts by following each hold cell, through other hold cells, to the pins that it
reaches (bus connections to the macros included). A cell that reaches two kinds of pin counts in both rows.
Routes 10 and 11 are counted by ``scripts/hold_cells.py`` from the routed DEF (``make hold-cells``, which
``make final`` writes to ``6_hold_cells.rpt``). Routes 5, 6 and 9 were counted earlier from the routed netlists
by a count that was not kept; on route 10 it gave 785 and 114 where the script gives 787 and 112, so it
classed two cells otherwise.

==============================  ==========  ==========  ==========  ==========  ==========
hold cells reaching             route 5     route 6     route 9     route 10    route 11
==============================  ==========  ==========  ==========  ==========  ==========
scan inputs (SI)                14,092      45          50          44          47
flop data inputs (D)            637         1,264       1,617       787         727
macro inputs                    1,679       1,735       1,833       1,614       1,615
logic gates                     260         43          42          112         108
all hold cells                  16,499      3,087       3,542       2,557       2,497
==============================  ==========  ==========  ==========  ==========  ==========

The macro inputs take most of what is left. Their hold is repaired with 20 ps more hold uncertainty on
the macros' clock pins, because the macros have a typical view only (``clock-tree.rst``). Of the data-input
cells of route 6, 851 are in the burst channels, where the holding registers behind their clock gates take
data from ungated registers of the event stage, and 237 are on the descriptor and time-of-day input
registers, whose inputs may change right at the clock edge (minimum input delay 0). These are functional
paths and stay.

Before and after
----------------

Flow figures come from the flow's logs and reports. Sign-off figures come from ``signoff run --only slack,clocks``
on each routed layout (``build/signoff_runs/full6`` for route 5, ``build/signoff_runs/r6_slack`` for route 6).

=============================================  ==========  ==========
figure                                         route 5     route 6
=============================================  ==========  ==========
hold-violating endpoints after the tree        11,405      1,088
hold cells inserted after the tree             12,158      2,134
hold cells inserted at global route            1,617       134
worst hold slack before repair (flow)          -44.3 ps    -55.3 ps
cell area after routing                        15,495 um2  14,571 um2
cell utilization after routing                 69%         65%
global route overflow (tracks, last pass)      12          30
detailed route violations                      0           0
setup WNS, sign-off SS func                    +11.7 ps    +15.7 ps
hold WNS, sign-off FF                          +9.2 ps     +9.8 ps
=============================================  ==========  ==========

The worst hold slack before repair, read with both corners loaded, is 11 ps lower in route 6, while far fewer
endpoints miss. We did not trace which endpoint sets it. Global route ends with more overflow (30 tracks on 30 gcell edges)
and still routes clean.

Routes 7 to 11 keep these chains (table above). Every hold cell is an approved delay cell of the kit (in
route 9, 1,792 ``HB1xp67``, 239 ``HB2xp67``, 272 ``HB3xp67`` and 1,239 ``HB4xp67``, all RVT), which the
approved list allows, so no hold fix is a chain of plain buffers.

Last flop by clock arrival (route 11)
-------------------------------------

In route 10 the worst setup slack of the block, +6.1 ps at SS in ``func``, was the scan output ``scan_out[5]``,
launched by the chain's last flop ``u_update.g_bank[6].u_bank.write_enable_q``. The stitch chooses each chain's
last flop by place, before the tree exists, and on the south edge that was often a bank control register on a
leaf that the tree reaches late. A chain's own flops seldom lie near its scan port, since the chain is a slice
of the core in clock gate order, so the choice has to take flops of other chains too.

Route 11 (commit 527871a) therefore lets ``flow/scan_reorder.tcl`` change the last flop after the tree is
built: the constraints are read first, with the tree propagated and placement parasitics, and where a core
flop of any core chain lies within 10 um of a chain's last flop and the tree reaches it at least 5 ps earlier,
the two change places. The earlier flop ends the chain and drives the scan output, and the old last flop
joins the body of the chain that held the other, so every chain keeps its length. No flop whose data comes
from a port or from an export clock flop ends a chain. Eight of the 15 core chains changed their last flop
(the flow's log of the tree step lists each with both arrivals). By those arrivals, at placement parasitics
and with both corners loaded, ``write_enable_q`` of bank 4 (chain 3) came at 420.8 ps and the flop that took
its place at 400.1 ps; the other seven changes gained 6.5 to 18.3 ps.

The first run of it, route 11a, moved the scan output's link at the input of the first buffer on the way
back from the port, which on at least two chains was a buffer that also drove functional loads of the old
last flop (those of ``u_burst.decide_time[56]`` and of bank 6's ``write_enable_q``, whose loads the check names).
Sign-off's ``rtl`` check found it in the first whole run on route 11a, which we stopped::

    fail registers: 26 of 19239 registers' next states differ from the RTL: u_burst.g_channel[0].u_channel.event_time[56], ...
    fail macros: 1 of 1433 macro inputs differ from the RTL: u_update.g_bank[6].u_bank.u_macro/wen_in

The scan shift check had passed on that layout, since every chain still shifted. The script now moves the
link only where the path to the port leaves the functional loads (the first net back from the port with
another load, or the last flop's own output), and route 11 passes ``rtl`` and ``crossings``.

Attempts that stopped
---------------------

Three runs of route 6 stopped in the clock tree stage, each on a fault of the new reorder script, before
the run above completed:

- The depth-first walk followed every load of a clock net with an output, so it left the tree through a
  data pin and recursed without end ("too many nested evaluations"). It now follows clock buffers, inverters
  and gates only.
- Tracing a chain forward from its port through buffers alone stopped after 11 flops, where repair had put
  an inverter pair on a scan input. Each scan input is now traced back to its driving flop through buffers
  and inverters.
- The trace back did not know ``CKINVDC`` inverters, which the placement repair uses on long scan nets.

Not done
--------

The gated branches of the burst channels and the ungated event stage are not balanced any better than the
tree builder's 25 ps skew bound gives, so their 851 hold cells stay. The head and tail hops of each chain are
long wires, which repair buffers for the functional setup check of the scan inputs.
