ECO 1 on route 13
=================

ECO 1 adds ``CHANNEL_STATUS.burst_seen`` and identifier 0x524D4D02 (release 1.1) to the routed layout of release
1.0, route 13 of commit f1a9902. ``make eco-layout`` runs ``flow/eco1.tcl`` on route 13's database as the flow
left it before its final report, and the flow's last steps then write the ECO's DEF, netlist, parasitics and
GDS as variant ``eco1``. The figures below come from the layout of commit 5028c84, whose DEF (SHA-256
59a11b29...) every later build of the script has given again, and from the whole sign-off run
``build/signoff_runs/eco1_full1`` on commit 282c145 unless a row says otherwise.

What the script changed
-----------------------

The script finds every object by its name or its connections: the answer register's address bits, the queue's
count and valid, each channel's ``judged``, ``start_reached`` and ``in_burst`` registers, the descriptor's
address bits, the first read stage's result bits, the chains from their scan inputs, the reset tree and the
clock tree. New cells start at the mean of the cells that they connect to, the flags at the mean of the queue
and answer registers, the start decisions beside their channels and the identifier's decode at the first read
stage. The start's cells are held while the new ones are legalized.

=================================================  =====  ================================================
cells added (``scripts/def_diff.py``)              count  kind
=================================================  =====  ================================================
flags ``u_regs.burst_seen[0..12]$_SDFF_PP0_``      13     SDFHx1, scan flops
leaf buffer ``clkbuf_eco1_burst_seen``             1      BUFx8, as its neighbours on the trunk
decode, clear, set, read and identifier logic      130    AND2/3/4, OR2/3/4/5, NAND3, NOR2/3, INV
address taps beside the descriptor registers       12     BUFx2
``decide_step`` tap                                1      BUFx4
hold cell ``eco1_hold12080``                       1      HB1xp67, in front of flag 8's scan input
all                                                158    goal at most 300 (twice the estimate of 150)
=================================================  =====  ================================================

No cell of route 13 moved, was removed or was resized. Fill gave way to the new cells: 702 fill and decap cells
were removed and 85 were laid in the gaps left. The flags joined 13 chains, one each, the shortest first, just
ahead of the chain's flop nearest to the flags that takes its scan input from another flop. Chains 0, 2, 5, 7,
10 and 12 grew from 1,271 to 1,272 flops and chains 3, 6, 8, 9, 11, 13 and 14 from 1,272 to 1,273; chains 1
and 4 stay at 1,272 and the export chain at 159. Each chain that gained a flag inverts once more. The scan
hops reach as far as 84 um, to flops of the export FIFO's entries.

The flags' leaf buffer hangs on ``clknet_6_7__f_core_clk``, beside six leaf buffers of 22 to 24 registers each
(``make eco-clock``, flow extraction):

=================================  ===============  ===============
clock arrival at the registers     SS               FF
=================================  ===============  ===============
six leaves beside it, route 13     399.5-405.0 ps   213.2-216.9 ps
the same leaves, ECO 1             403.0-408.6 ps   214.9-218.7 ps
the flags, ECO 1                   401.4-404.0 ps   213.5-216.0 ps
=================================  ===============  ===============

The trunk net gained the new buffer and its wire, so its leaves come 1.7 to 3.6 ps later than in route 13.

Nets and layers
---------------

Of the start's nets, 99 changed their pins and 117 their wiring, and 158 nets are new (sign-off counts 274 nets
rerouted). Their wiring covers M1 to M7: 275 nets changed or new on M1 and M2, 272 on M3, 227 on M4, 132 on M5,
78 on M6 and 35 on M7. The supply nets, with all of the grid up to M9, and the pins are the same as route 13's.
The base layers changed where cells were added and where fill gave way, so this is no metal-only ECO.

Frozen check
------------

``[frozen]`` of ``signoff/rmm_eco1.toml`` keeps ports, pins, pin order, outline, placement and the clock tree
against route 13's DEF, with the flags and their leaf buffer excepted (14 changes): 0 changes in each kept item,
and the figures ``cells_added`` 158, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 274. The goals hold ``cells_added`` to 300 and ``cells_moved`` and ``cells_removed`` to 0.

Timing
------

Setup and hold of every endpoint, by corner and mode. Sign-off's are those of the whole runs ``full13``
(route 13) and ``eco1_full1`` (ECO 1); the flow's come from ``flow/corner_timing.tcl`` on each routed DEF
(``make eco-timing``; route 13's TT rows were run for this comparison).

======  =====  ===================  ===================  ===================  ===================
corner  mode   setup, route 13      setup, ECO 1         hold, route 13       hold, ECO 1
======  =====  ===================  ===================  ===================  ===================
SS      func   +16.8 ps (+17.3)     +17.5 ps (+17.1)     +33.2 ps (+33.1)     +33.2 ps (+33.1)
SS      shift  +595.5 ps (+591.3)   +594.5 ps (+589.8)   +33.2 ps (+33.1)     +33.2 ps (+33.1)
TT      func   +44.7 ps (+44.8)     +44.2 ps (+46.8)     +20.4 ps (+20.5)     +20.4 ps (+20.5)
TT      shift  +709.4 ps (+706.7)   +708.8 ps (+705.6)   +20.4 ps (+20.5)     +20.4 ps (+20.5)
FF      func   +57.6 ps (+58.3)     +58.2 ps (+58.1)     +11.2 ps (+11.2)     +11.2 ps (+11.2)
FF      shift  +772.3 ps (+770.4)   +771.7 ps (+769.6)   +11.2 ps (+11.2)     +11.2 ps (+11.2)
======  =====  ===================  ===================  ===================  ===================

Sign-off first, the flow's report in brackets. The worst paths of the ECO layout are those of route 13: at SS
the scan output ``scan_out[2]`` (+17.5 ps) and inside the block a burst channel's window sum (+32.9 ps), at FF
the scan hop from ``u_update.p3_from_w1`` to ``evict_stream[1]`` (+11.2 ps).

Hold repair is a scripted round inside the ECO stage. Every endpoint that the ECO touched (109 data and scan
inputs) must keep release 1.0's worst hold slack of 11.2 ps at FF, because a block's hold reads a few ps worse
inside the chip than alone. One fell short, flag 8's scan input behind the flop of chain 8 that precedes it,
at 5.6 ps in the stage's own timing; sign-off had it at +4.6 ps (``build/signoff_runs/eco1_a``, a partial run
before the round). One HB1xp67 in front of it lifted it above the floor, and the second round found none
short. The block holds 2,873 hold cells, 61 of them on scan inputs (``make eco-timing``; route 13: 2,872 and 60).

Power and IR
------------

====================================  ===================  ===================
figure (sign-off, SS, workload)       route 13 (full13)    ECO 1 (eco1_full1)
====================================  ===================  ===================
block power                           38.46 mW             38.50 mW
IR drop VDD                           1.628% (10.3 mV)     1.629% (10.3 mV)
IR drop VSS                           2.189% (13.8 mV)     2.190% (13.8 mV)
cell area                             10,644.6 um2         10,663.7 um2
wire length                           530,252 um           534,170 um
====================================  ===================  ===================

Both rails' worst points stay at the supply pins of banks 1 and 2.

Other checks
------------

* Sign-off, ``eco1_full1``: ``SIGNOFF PASS rmm_eco1: 31 passed; not applicable: antenna, levels, record`` in
  25 min 19 s on 8 cores. DRC ran on 51 of the die's 252 windows, with 34,785 markers in the 14 rules that
  stock blocks break too, and the rest clean. Three more draws (``--only drc --seed 2``, 3 and 4,
  ``build/signoff_runs/drc_eco1_sN``, 12 min each on 3 cores) passed too. ``scripts/drc_windows.py`` places the
  four draws on 147 of the 252 windows, and the 17 draws of ``runs/signoff.rst`` (Not checked) on 210.
* Equivalence: the equivalence checker proves the ECO's routed netlist equal to the patched RTL (``make eco-equivalence``:
  ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held at 0), and sign-off's equiv and rtl checks pass.
* Gate-level simulation of the twelve bench runs on the patched RTL's netlist and on the ECO netlist, from three
  random starts and from all ones, passes (sign-off gatesim, 24 items).
* The project's checks on the ECO layout (``make eco-checks``) pass: scan shift of 256 bits through each of the
  16 chains, 19,246 flops; unknown outputs after reset on the patched RTL and the ECO netlist; cell audit with
  60,053 instances, none off the approved list and SLVT 0%; clock tree at every corner and mode, registers up to
  437 ps insertion and 50 ps skew; update latency 5 cycles.
* The hand-off views of the ECO database pass ``make eco-handoff-check`` (18 items), and their LEF and Liberty
  are committed in ``views/release-1.1``, held by the ``rebuilt`` check of ``rmm_eco1``.

What failed on the way
----------------------

The first builds of the script were judged by the flow's timing of their routed DEF.

* The flags' leaf first hung on the ungated trunk net whose buffers lay nearest, which was two levels too high.
  The flags were clocked about 170 ps before their neighbours, and the estimate at routing showed -162 ps of
  setup on the flags' inputs and -69 ps of hold on the chain flops after them. The leaf now hangs on the net
  that feeds the nearest register leaf.
* The identifier's decode first took the descriptor's address bits straight from their registers, which lie
  along the west edge from y = 3 to 130 um. With the changed nets' wires destroyed before routing, the SS setup
  of ``u_update.u_sweeper.bank_busy[1]`` fell to -2.0 ps, through ``u_input.desc_q[55]`` with 12.5 fF. Left in
  place but with the decode at the first read stage, the same net took 20.8 fF and the slack -61.1 ps; from
  the nearest copy of each bit, a bank write gate's enable fell to +0.8 ps through ``desc_q[48]`` (19.8 fF). A
  BUFx2 beside each address register now drives the decode, and the worst setup is route 13's again.
* The flags first all joined chain 10, whose answer register flops lie nearest, which made it 1,284 flops long
  against 1,271 to 1,272 for the others. They now go one to a chain.
* The first build gave nets the names of the cells that drive them, and every check that reads the netlist
  stopped on it. New nets now end in ``_y``.
* A sub-make of ``make eco-checks`` overrode the RTL list for all its rules, which resynthesized the base
  netlist from the patched RTL once. The checks now take the patched RTL under a name of their own, and every
  sub-make holds the base netlist and the start database as they are. Route 13 was built again afterwards and
  its DEF is the same as release 1.0's (SHA-256 b0bfd6f1...).

Not checked: the other 109 DRC windows, and the timing, power and IR through the macros beyond their typical
views, as for release 1.0.
