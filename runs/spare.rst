Spare cells on route g4 (release 1.4)
=====================================

Release 1.4 adds spare cell clusters to route g4 of the grade ``rmm_rf_1200`` (the layout of commit eba79bc,
DEF SHA-256 dac55211...). ``make s-layout`` rebuilds route g4 and then runs two steps on it:
``scripts/spare_places.py`` finds the cluster places on route g4's routed DEF, and ``flow/spare_cells.tcl``
puts the clusters on route g4's routed database. The flow's last steps write the DEF, netlist, parasitics and
GDS as variant ``spare``. The figures below come from the layout of commit abe181a (DEF SHA-256 780b4332...)
and from its sign-off run ``spare1`` (``signoff run signoff/rmm_rf_1200_spare.toml --record``) unless a row
says otherwise.

What the stage added
--------------------

The planner covers every standard cell of route g4 with 37 places (the specification's Spare cells of release
1.4). Each cluster's 15 cells take the free sites nearest to its place, the flop first, on rows within 11 rows
of it. 2,096 fill cells gave way and 178 new ones fill the gaps left, so fill lost 56.64 um\ :sup:`2`.

=========================  ==========  =====================================================
master                     instances   role
=========================  ==========  =====================================================
``SDFHx1_ASAP7_75t_R``     37          spare flop, D, SI and SE on the low tie
``NAND3x1_ASAP7_75t_R``    37          inputs high
``NOR3x1_ASAP7_75t_R``     37          inputs low
``XOR2xp5_ASAP7_75t_R``    37          inputs low
``NOR2xp67_ASAP7_75t_R``   74          inputs low
``AOI22xp5_ASAP7_75t_R``   37          inputs high
``OAI22xp5_ASAP7_75t_R``   37          inputs low
``BUFx2_ASAP7_75t_R``      37          input low
``NAND2xp5_ASAP7_75t_R``   74          inputs high
``INVx1_ASAP7_75t_R``      74          input low
``TIEHIx1_ASAP7_75t_R``    37          high tie, 11 loads
``TIELOx1_ASAP7_75t_R``    37          low tie, 19 loads
all                        555         481 spare cells (1.16% of 41,379) and 74 ties
=========================  ==========  =====================================================

Every cell of a cluster lies within 3.74 um of the cluster's place (``spare32``), 1.84 um on average. The
cells take 56.64 um\ :sup:`2`, so the rows hold 6,832.2 um\ :sup:`2` of cells with taps against route g4's
6,775.5 um\ :sup:`2` (62.06% of the 11,009.1 um\ :sup:`2` of rows, against 61.54%). The stage took 8 s: the
router laid the 74 tie nets and the 37 clock branches and reported no violation, and no fill of the start had
to be put back.

Distance
--------

``make spare-distance`` on the routed DEF, on a 0.5 um grid round the macros and their 2 um halos:

=====================  ======  ================================================  ==========  ===========
region                 cells   worst cell                                        distance    limit
=====================  ======  ================================================  ==========  ===========
west band              10,915  ``_38256_`` at (14.36, 20.38)                     14.0 um     15 um
formatter control      48      ``u_formatter.frames_increment[1]``               12.5 um     15 um
burst judgement        104     ``u_burst.g_channel[0].u_channel.start_reached``  13.5 um     15 um
channel, open half     1,345   ``_38792_`` at (42.42, 100.03)                    24.0 um     25 um
channel, closed half   1,634   ``output287`` at (41.55, 2.57)                    39.5 um     40 um
elsewhere              27,322  ``rebuffer2017`` at (111.67, 107.87)              24.0 um     25 um
=====================  ======  ================================================  ==========  ===========

The check fails, as it should, on the DEF without cluster ``spare08`` (551 of the west band's 10,915 cells
beyond 15 um, the worst at 27.0 um) and on the DEF without ``spare21_xor2`` (``spare21 is incomplete``)
(``make spare-distance-case``). Taken one at a time, the removal of any of the 16 west band clusters fails the
west band.

Frozen figures
--------------

Sign-off's frozen check against route g4's DEF keeps ports, pins, pin order, outline, placement and the clock
tree, with the 37 spare flops as the tree's only changes::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 37 changes
    pass cells_added 555 (at most 555)
    pass cells_moved 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass cells_resized 0 (at most 0)

``nets_rerouted`` is 146: the 74 tie nets, the 31 leaf nets that gained a spare flop and 41 nets beside them
that the router laid again.

Leaves of the spare flops
-------------------------

The 37 spare flops hang on 31 ungated leaf nets of ``core_clk``. Four leaves took two or three
(``clknet_leaf_104``, ``_161``, ``_194`` and ``_93``). No place has export registers as most of its 20 nearest,
so no spare flop is on one of the export clock's 8 ungated leaves.
``make s-clock`` reads the clock arrival at every register of these leaves on release 1.4 and on route g4, one
corner a session. The arrival rose by 0.3 to 5.3 ps at SS and by 0.3 to 2.5 ps at FF, and the spread within a
leaf by 0.6 ps at most. The leaves that moved most:

============================  =========  =================  ====================  =================
leaf net                      registers  route g4, SS (ps)  release 1.4, SS (ps)  FF, later by (ps)
============================  =========  =================  ====================  =================
``clknet_leaf_194_core_clk``  16         359.4 to 361.9     364.1 to 367.2        2.5
``clknet_leaf_104_core_clk``  9          361.7 to 362.1     366.2 to 366.6        2.2
``clknet_leaf_142_core_clk``  5          348.3 to 348.7     352.3 to 352.8        1.9
``clknet_leaf_93_core_clk``   7          351.9 to 352.9     355.6 to 356.6        1.7
``clknet_leaf_133_core_clk``  15         352.2 to 353.0     354.8 to 356.2        1.6
============================  =========  =================  ====================  =================

These are the leaves whose nearest sink lay farthest from a spare flop (``spare26`` hangs 19.7 um from
``clknet_leaf_194``'s nearest register, ``spare30`` 22.1 um from ``clknet_leaf_142``'s), where most
registers around the place sit behind clock gates. The project's clock tree check reads the worst register
clock slew at SS as 50 ps on ``clknet_leaf_194`` (39 ps on route g4), inside sign-off's 60 ps at TT (34 ps).

Timing, power and IR against run g4
-----------------------------------

The record check compares a level only with its own rows, so release 1.4's figures are compared with run
``g4`` here (design review P6). The bounds are 2% of the 0.833 ns period (16.7 ps) for slack, with no slack
below zero, and 2% for power and IR.

==========================  ============  ============  ===========  ==================
figure                      run ``g4``    ``spare1``    change       within the bound
==========================  ============  ============  ===========  ==================
setup at SS                 +83.5 ps      +83.5 ps      0.0 ps       yes
hold at FF                  +4.9 ps       +3.4 ps       -1.4 ps      yes
hold at SS                  +13.7 ps      +8.5 ps       -5.2 ps      yes
power at SS, workload       48.29 mW      48.35 mW      +0.13%       yes
leakage at SS               1.7151 mW     1.7158 mW     +0.6 uW
static IR drop, VDD         1.245%        1.245%        +0.02%       yes
static IR drop, VSS         1.648%        1.649%        +0.05%       yes
==========================  ============  ============  ===========  ==================

Hold at FF and SS now ends at the same path, the scan input of burst channel 8's ``match`` from channel 2's,
which is timed in ``func`` as well. Channel 8's ``match`` is clocked by ``clknet_leaf_104``, which gained three
spare flops and arrives 2.2 ps later at FF, so its hold fell from +4.9 ps to +3.4 ps. On route g4 the worst
hold at FF was in the register file's read stages. The power rise is the spare flops' clock pins and their
branches (sequential power +0.042 mW, clock network +0.018 mW), and leakage rose by 0.6 uW.

The project's checks on release 1.4 (``make s-checks s-handoff-check s-equivalence``) pass: scan shift through
the 16 chains of 11,063 flops, with the 37 spare flops off the chains; the reset check on RTL and netlist; the
cell audit (481 spare cells and 74 spare ties, none off the approved list, SLVT 6.3%); the clock tree; the
update latency (5 cycles); the hand-off check (20 items); and equivalence of the routed netlist with the
grade's RTL (EQUIVALENT, exit 0).

What was not checked
--------------------

- The first whole run on the layout (``spare_d1``) failed only the rebuilt views, which were not committed yet,
  and the record, which had no rows. Every other check passed with the figures above.
- Each sign-off run checks DRC on 39 of the 192 windows, so DRC is sampled (below). 22 windows were never drawn.

DRC draws
---------

The windows of a draw follow from its seed alone: seed 1 drew the same 39 windows on route g4 and on release 1.4.
A draw writes its window GDS files within about a minute, so we started the draws of seeds 20 to 66, read their
windows with ``scripts/drc_windows.py``'s placement and stopped them, and then ran to the end the seeds that add
most windows, those over macros first. Beside run ``spare1`` we ran 18 whole draws (``signoff run
signoff/rmm_rf_1200_spare.toml --only drc --seed N -j 3``, seeds 7, 9, 13, 27, 28, 29, 30, 34, 39, 40, 51, 52, 53,
59, 63, 64, 65 and 66, 10 min 42 s to 29 min 45 s each, two or three at a time beside the other runs), and every
draw passed::

    $ python scripts/drc_windows.py --def .../spare/6_final.def --columns 16 --rows 12 \
        --lef fakeregfile_128x64.lef --lef fakeram7_64x256.lef spare1 spare_drc_s7 ... spare_drc_s66
    19 runs, 741 windows checked, 170 distinct of 192
    11 macros touch 92 windows; of the 22 not checked, 21 touch a macro

The draws counted 71 of the 92 windows over macros: 11 of the ring's 20, 8 of 8 over ``u_high``, 5 of 8 over
``u_low`` and 3 to 8 of each bank's 4 to 8. On route g4, 16 draws counted 144 windows and 3 of the ring's. The 22
windows never drawn, as (column, row) from the south-west corner::

    (14,0) (5,1) (8,1) (14,1) (8,2) (14,2) (15,4) (13,7) (14,7) (15,7) (14,8) (15,8) (5,9) (8,9) (14,9)
    (5,10) (8,10) (14,10) (15,10) (6,11) (8,11) (13,11)
