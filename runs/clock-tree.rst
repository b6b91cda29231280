First clock trees
=================

The tree was built on the placed design with the banks' and the ring's clock pins taken off the clock net
(``make cts``, 8 threads, about 25 s). Clock wires were estimated with M5's resistance. The tree uses
``BUFx4`` to ``BUFx12`` in RVT, at most 24 sinks a leaf, with a sink slew aim of 60 ps and a skew bound of
25 ps. After the tree the constraints are read again with ``clock_tree_built`` set, and setup and hold are
repaired at both corners with the approved do-not-use lists.

Macros on leaf nets
-------------------

The first tree hung each macro clock pin on the nearest register leaf. The macros' clock pins load 25 fF each
(their Liberty is in pF), about fifty register clock pins, and the two pins of a bank pair landed on one
leaf. Those leaves slowed down, and the registers on them were clocked up to 176 ps late at SS::

    337.43  clock network delay (propagated)   write_row_q[3] of bank 4, launch
    513.23  clock network delay (propagated)   read_row_q[3] of bank 4, capture
    -142.2  worst hold slack before repair

Each macro now gets a ``BUFx6f`` of its own beside its pins, fed from the net that drives the nearest leaf
buffer, so it is clocked one buffer deep like the registers around it.

=========================================  ==================  ==================
figure                                     macros on leaves    buffer per macro
=========================================  ==================  ==================
worst hold slack before repair (ps)        -142.2              -51.7
hold buffers added after the tree          12,158              12,171
worst setup slack after repair (ps)        +51.5               +27.5
worst hold slack after repair (ps)         +8.7                +9.5
hold slack at the macros' inputs (ps)      not read            +39.4 or more
=========================================  ==================  ==================

The hold at the macros' inputs is repaired with 20 ps more hold uncertainty on their clock pins, because the
macros have a typical view only.

Tree figures
------------

Figures of the tree builder for the second layout (``4_1_cts.log``), at SS with estimated wires:

==========  =======  ==============  ========  ================  ==================
clock       sinks    buffers         skew      insertion delay   largest sink slew
==========  =======  ==============  ========  ================  ==================
core_clk    19,078   3,018 (2,312    16.5 ps   372.3-388.7 ps    37.8 ps
                     leaves)
export_clk  162      33 (19 leaves)  2.4 ps    242.0-244.5 ps    30.2 ps
==========  =======  ==============  ========  ================  ==================

By the timer, with derates and the gated branches, the core registers lie 77.2 ps apart and the export
registers 35.3 ps.

Hold on the scan chains
-----------------------

About 9,400 of the 12,171 hold buffers sit on scan inputs, 6,200 of them in the export FIFO. The chains are
stitched by place, so neighbouring flops of a chain often sit behind different clock gates. Two gated
branches can be clocked 30 to 50 ps apart, and the sign of the difference can change between SS and FF: FIFO
entries 49 and 53 were clocked 53 ps apart at SS and 34 ps apart the other way at FF. The buffers cost 5.5% of
cell area. A stitch that keeps each chain within one gated branch would remove most of them, and
was not tried.

Macro clock gates
=================

Commit 29be4f3 gates every macro clock pin by its own port's enable (the specification, Macro clocks). The
tree builder would give the 17 new gates a tree of their own, so their clock pins are held off the clock net
while the tree is built, and each gate, sized to ``ICGx4``, then joins the finished tree in place of the one
``BUFx6f`` per macro of route 11. We built three layouts with the gates, each from the same placement, and
kept route 13:

- route 12 (2df2794): each gate beside its macro pin, fed from the net above the nearest register leaf, the
  place of the old buffer;
- route 13 (f1a9902): the same, fed one level higher, two levels above the leaf;
- route 14 (not committed): fed as in route 13, with the gate placed at the driver of its feed net, so that
  the gate and not the tree drives the wire to the macro.

Route 12 gave the macro pins the arrival that they had on route 11, 18 to 34 ps after the earliest of their
input registers at FF. Yet the hold cells on macro inputs rose from 1,615 to 1,834, nearly all on
``wdata_in`` of banks 0, 1, 5 and 6. On the routed layouts the bank pins sit 13 to 30 ps after the mean of
their registers at FF and up to 64 ps after it at SS, and the hold repair pays for that on 81 pins a bank. A gate with its 25 fF
pin is about one buffer stage slower than a leaf buffer, so on route 13 each gate hangs one level higher, and
the macros are clocked with the registers that feed them. The hold cells on macro inputs fell to 1,233.

A fresh review of the change (``doc/design_review.rst``, Macro clock gates) showed that on route 12 the
gates hung 37 to 68 um from the drivers of their feed nets, with 13 to 15 fF of wire on nets that also clock
registers. Route 14 moved each gate to its feed's driver to take that wire off the tree. It met timing with
more margin, but the macro pins came 3 to 7 ps later than on route 13 and the hold cells on macro inputs rose
to 1,745, so it was not kept. The cause is in the estimate that the repair after the tree works from. On the
placed database of route 14 (``4_cts.odb``, placement parasitics) the bank pins sit 12 to 42 ps after the mean
of their registers at FF, where the routed layout has them at -7 to +6 ps, so the repair saw hold violations
at the macro inputs that routing then took away. The estimate prices the gate's long output wire far slower
than the router builds it. On route 13 that wire is short, and the same estimate reads -11 to +5 ps. Route 15 (not committed) repeated route
14 with the gates' output nets marked as clock nets. The estimate did not move (13 to 39 ps), and the hold
cells on macro inputs came to 1,384, with 3,088 in all, so route 13 stays.

Timing is from the flow's corner reports (``6_timing_*.rpt``) and the macro arrivals are read by the timer
from the routed DEF and SPEF with the functional constraints. Bank registers are the 120 read row, write row
and read enable registers of the eight banks.

==========================================  ===============  ===============  ===============  ===============
figure                                      route 11         route 12         route 13 (kept)  route 14
==========================================  ===============  ===============  ===============  ===============
macro clock pins at SS (ps)                 408.5-454.4      439.5-465.8      395.7-414.9      399.8-422.2
macro clock pins at FF (ps)                 209.0-233.4      229.7-245.8      205.1-220.5      207.7-224.3
skew between macro pins, SS / FF (ps)       45.9 / 24.4      26.3 / 16.1      19.2 / 15.4      22.4 / 16.6
bank pins less their registers' mean, FF    +17.1 to +29.9   +13.4 to +24.6   -10.2 to +0.7    -7.4 to +6.0
bank pins less their registers' mean, SS    +45.6 to +64.2   +30.1 to +50.2   -16.6 to -1.1    -6.4 to +7.4
hold cells, all                             2,497            3,454            2,872            3,469
hold cells on scan inputs                   47               53               60               55
hold cells on flop data inputs              727              1,449            1,452            1,592
hold cells on macro inputs                  1,615            1,834            1,233            1,745
hold cells on other logic                   108              118              127              77
bank read return setup, SS func (ps)        +264.8           +253.0           +281.8           +291.6
ring port setup, SS func (ps)               +357.2           +177.3           +239.0           +269.6
bank write setup, SS func (ps)              +421.5           +382.5           +407.0           +310.7
setup WNS, SS func (ps)                     +25.0            +23.0            +17.3            +23.7
hold WNS, FF func (ps)                      +13.2            +14.3            +11.2            +14.7
==========================================  ===============  ===============  ===============  ===============

On route 13 the worst setup path at SS is again a scan output (``scan_out[2]``), with a burst channel's
``window_sum`` next at +17.9 ps. The worst hold at the macro inputs is +35.1 ps at FF (the ring), against
the 8 ps of uncertainty, after a repair with 28 ps.

The flop data inputs took twice the hold cells of route 11 on every layout with the gates. Most sit on
``event_time`` of the 13 burst channels (803 cell-to-pin links on route 13 against 281). We first compared the
late clock arrivals of ``decide_time`` and ``event_time`` and found them as close as on route 11 (208.6-212.0 ps
and 209.2-218.1 ps at FF, against 193.7-201.5 and 197.9-206.6 ps). That was the wrong pair. ``make hold-study``
times every hold path into those registers on route 13 at FF (func mode, the flow's SPEF). Of the 832 paths,
830 start at ``peak_time``, whose gate is not the holding register's, and pass one OAI22xp5 (44 to 49 ps).
A hold check sets the early launch clock against the late capture clock:

.. code-block:: text

    832 endpoints, 807 hold cells in front of them, launched from peak_time (830), decide_time (2)
     ch  regs  with  cells split of launch and capture clocks   CRPR   skew  slack without cells  with cells, >= margin
      0    64     0      0 clkbuf_leaf_15_core_clk             -17.6   29.6      23.7 /   27.0                      0
      2    64    61    116 clkbuf_1_0_0_core_clk                -6.5   34.1       2.1 /    6.8                      8
      9    64    61    149 clkbuf_1_0_0_core_clk                -6.5   34.0      -6.1 /    6.2                     18
    endpoints that miss hold without their cells: 4; with cells though 10 ps of margin is met without them: 361

In channels 2, 3, 4, 6, 9, 11 and 12 the tree feeds the peak and holding gates from different halves of the
first level, so the two clock paths part 49 ps from the root. Pessimism removal then gives back 6.5 ps, against
12.5 to 17.6 ps in the channels whose gates share a branch down to the third level or a leaf. With the 5% OCV
derate on the long unshared parts, the skew seen by the check is 26 to 34 ps, although without derates the
capture clock arrives only 6 to 14 ps after the launch clock. Those seven channels hold 717 of the 807 cells.
On route 11 only channel 4 parted at the first level. The figures without derates and those of route 11 and of
the flow's stages below come from timing sessions of our own on the same files, not from make.

The count then comes from the repair's margin. Without their cells only 4 paths miss hold at FF (channel 9,
worst -6.1 ps), but the flow repairs to the 10 ps of ``HOLD_SLACK_MARGIN``, and 361 of the 491 registers with
cells meet that margin on the routed layout even without them. Of the 803 cells that drive those registers
directly, 255 came from the tree stage's repair and 536 from global route's, where the same paths read about
1 ps worse than routed. Route 13 is frozen as release 1.0 and under ECO 1, so the cells stay. A later layout
should keep each channel's two gates on one branch of the tree, for instance by placing them next to each other,
and can repair hold with a smaller margin on these paths.

The core registers' clock arrivals also spread wider with the gates. At SS the middle 98% of the 19,077
registers lie within 17 ps on route 11 (382.2 to 399.4 ps), 33 ps on route 13 (395.3 to 428.1 ps) and 26 ps on
route 14 (396.2 to 422.1 ps). On route 13 the latest are 250 burst channel registers in the north half and
200 register fields on the west side. The ring's gate and bank 3's hang there from a trunk net of the fifth
level, with their wires to the macro pins. On route 14, where each gate drives that wire itself, the burst
channels are no longer among the late ones, as the review's row G1 expected. Route 13 was kept for its hold cells on the macro inputs, and the
wider spread stays open under G1.
