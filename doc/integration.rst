=================================
Teterev-RMM integration notes
=================================

The analyzer chip places eight copies of ``rmm``, one behind each 400G port parser. Each
copy is a flat hard block with its own supply pins, two functional clocks and a scan port.
These notes give what the chip team needs to place, connect, time and bring up a copy.
Port behaviour is in the Teterev-RMM interface, and the design and its budgets are in the
Teterev-RMM specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.06 GHz (0.943 ns)
     - The port parser's clock. ``desc_valid``, ``desc_data`` and ``tod_ns`` are launched
       by it
   * - ``export_clk``
     - 500 MHz (2.0 ns)
     - The sink's clock. No phase or frequency relation to ``core_clk`` is needed
   * - scan shift
     - 100 MHz
     - Both clock ports carry the tester's shift clock in ``shift``

The two functional clocks meet only inside the export FIFO and the reset synchronizers,
and the block's own constraints cover those crossings. The chip needs no exception of its
own between them. Both clocks must run whenever either reset is low.

The port budgets below are taken from the clock at the block's clock pins. The block's own
trees start there, the core tree from the middle of the west edge and the export tree from
the middle of the east edge.

Clock range
-----------

The block keeps its guarantees only at the periods of its constraints, 0.943 ns on
``core_clk`` and 2.0 ns on ``export_clk``. These guarantees are no dropped eviction with the
sink ready, every closed bin delivered within 2.5 us for traffic inside the envelope, the
2.5 us holdoff of the timebase, and the written bounds of the crossing constraints. The
FIFO reserves and the flush bound were derived at these periods and have almost no room
left, so the limits lie close on both sides. A period of 0.943 ns is 1.0604 GHz. The nominal
1.06 GHz is a period of 0.9434 ns, 0.4 ps longer, which already puts the flush bound at the
joint limit of the traffic envelope at 2,500.3 ns, so the chip must supply 0.943 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Direction
     - What breaks, in order
     - Period (frequency)
   * - ``core_clk``
     - faster
     - Crossing bounds of 943 ps longer than a period
     - below 0.943 ns
   * -
     -
     - Holdoff of 2,652 cycles under 2.5 us
     - below 0.9427 ns (1.0608 GHz)
   * -
     -
     - Evictions beyond the FIFO reserves with the sink ready
     - below 0.9383 ns (1.0658 GHz), evictions dropped below 0.9324 ns (1.0725 GHz)
   * - ``core_clk``
     - slower
     - Flush over 2.5 us at the joint limit of the envelope
     - above 0.9432 ns (1.0602 GHz)
   * -
     -
     - Line rate above the envelope's 1,489 frames in 2,651 cycles
     - above 0.9436 ns (1.0598 GHz)
   * -
     -
     - One descriptor per cycle below line rate
     - above 1.680 ns (595.2 MHz)
   * - ``export_clk``
     - faster
     - Crossing bounds of 2,000 ps longer than a period
     - below 2.0 ns
   * -
     -
     - Output budget, with the chip's 800 ps kept
     - below about 1.42 ns (about 700 MHz)
   * - ``export_clk``
     - slower
     - Flush over 2.5 us at the joint limit of the envelope
     - above 2.0003 ns (499.93 MHz)
   * -
     -
     - Evictions beyond the FIFO reserves with the sink ready
     - above 2.0100 ns (497.5 MHz), evictions dropped above 2.0227 ns (494.4 MHz)

The reasons, worked out in the specification's section Clock range:

- A faster core clock sends evictions faster than the sink takes them, and the surplus after
  a boundary outgrows the FIFO's reserves. The holdoff and the traffic envelope are counted
  in core cycles, so the holdoff becomes shorter than 2.5 us. The crossing constraints bound
  the pointers and resets by 943 ps, which is one core period only at 0.943 ns.
- A slower core clock lengthens the flush, which at the joint limit of the envelope has
  0.3 ns to spare, and makes the envelope's 2,651 cycles longer than 2.5 us.
- A faster export clock helps the reserves and the flush, but the port budgets and two
  crossing bounds (2,000 ps) are counted from a 2.0 ns period, so the block is then not timed
  for it.
- A slower export clock slows the sink, which lengthens the flush and grows the eviction
  surplus.

Resets
======

- ``core_rst_n`` and ``export_rst_n`` are independent and may be asserted asynchronously,
  in any order and at any time. Each is released through its own synchronizer, so the
  release may also come at any time.
- Each must stay low for at least 16 ns with both clocks running. The derivation is in the
  specification's section Resets, and the effect of each reset alone in the interface's
  section Resets.
- Both resets must be applied at power-up. The export FIFO's pointers are set only by the
  export reset, and a core reset alone empties the FIFO without setting them, so a chip
  reset sequence that pulses only ``core_rst_n`` leaves the output stream undefined.
- After the core reset the block clears its memories, which takes about 130 core cycles,
  and then sets ``STATUS.ready``. Frames before that are not counted.
- A reset of the export side alone keeps all counts, and the sink sees ``m_axis_tvalid``
  low until it ends. A reset of the core side alone lets the sink take a beat already
  offered.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Ports
     - Clock
     - Budget at the block pins
   * - ``desc_valid``, ``desc_data``
     - core
     - Input delay 425 ps at most and 0 ps at least
   * - ``tod_ns``
     - core
     - Input delay 470 ps at most and 0 ps at least
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - export
     - Output delay 800 ps (valid 800 ps before the next edge)
   * - ``m_axis_tready``
     - export
     - Input delay 1.2 ns at most and 0 ps at least
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core
     - In the functional mode, input delay 425 ps and output delay 800 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - export
     - In the functional mode, input delay 425 ps and output delay 800 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 4 ns each way in ``shift``
   * - ``scan_en``
     - none
     - Held at 0 in ``func`` and at 1 in ``shift``, so neither mode times it

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, and every output as loaded with
4 fF. A chip-level driver that is weaker, or a load that is heavier, needs its own buffer
next to the block edge. The sink's 1.2 ns for ``m_axis_tready`` leaves it the same
2.0 - 0.8 ns after the clock that the block keeps for its own outputs.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Edge
     - Ports and places (route 13)
     - Layer
   * - west
     - ``desc_data`` from y = 2.3 to 134.0 um, ``desc_valid`` at 131.4 um, ``tod_ns`` from
       124.7 to 135.0 um, ``core_clk`` at 69.8 um, ``core_rst_n`` at 69.9 um
     - M4
   * - east
     - ``m_axis_tdata`` from y = 0.8 to 84.8 um, ``export_rst_n`` at 77.0 um,
       ``export_clk`` at 77.9 um, ``m_axis_tvalid`` at 78.2 um, ``m_axis_tready`` at 78.1 um
     - M4
   * - south
     - ``scan_in`` and ``scan_out`` from x = 8.7 to 163.2 um, each pair near its chain's
       ends, ``scan_en`` at 87.2 um
     - M5
   * - top
     - ``VDD``, ``VSS`` as straps along the block
     - M9

The block routes its signals on M1 to M7 and uses M8 and M9 for its grid. Chip signals do
not cross the block. Over it, only the chip grid on M8 and M9 meets the block's straps.
The die is 175.176 x 135.81 um (1.3:1), with the core at (2.16, 2.16) and 170.856 x
131.49 um, fixed at RTL freeze. The pin placer places the signal pins for each layout, so the
places above are those of route 13, and the LEF in ``views/`` gives them exactly.

Supply and power
================

The supply pins are straps on M9 along the block, through which the chip grid feeds it.
The block's own grid runs on M1 to M9, with M8 and M9 for the supply alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Consumer (SS, 0.63 V, workload of the sign-off power check)
     - Route 13
     - ``rmm_rf``
   * - Eight bank macros, 3.46-3.47 mW each (Liberty 0.58-0.59 mW, with the
       specification's offset of +2.88 mW)
     - 27.7 mW, 44.0 mA
     - 27.7 mW, 44.0 mA
   * - Ring macro (Liberty 0.15 mW, with the offset of +4.88 mW)
     - 5.0 mW, 8.0 mA
     - 5.0 mW, 8.0 mA
   * - Two FIFO register files, 4.52 mW each (offset of +2.88 mW, read
       clock 1.345 mW)
     - --
     - 9.1 mW, 14.4 mA
   * - Logic, clock tree and leakage
     - 5.7 mW, 9.0 mA
     - 5.5 mW, 8.8 mA
   * - Total
     - 38.5 mW, 61.0 mA
     - 47.4 mW, 75.2 mA

Route 13's figures come from sign-off run ``release3`` (DEF ``b0bfd6f1...``) and the
derivative's from run ``rf12`` on route rf 12 (DEF ``2652ecdc...``), on the same workload.
In the derivative each FIFO register file counts a bank's 3 mW, and the read-ahead clocks
both read pins at every export edge at which no beat waits, so they draw 2.69 mW whatever the
traffic, unless the sink stalls. The logic, clock tree and leakage fall by only 0.2 mW,
because release 1.1's FIFO flops are gated and mostly idle. ``make rf-power-breakdown`` gives
the full breakdown (``runs/rf.rst``).

The logic figure is the sign-off power check's own, on the final netlist with extracted
parasitics and the activity of the testbench's ``workload`` run. The macro figures rest on
typical-only models. Each offset is the specification's 3 mW a bank or 5 mW for the ring less
the model's leakage, so each macro counts at least that figure whatever its activity, plus what
its model draws for clock edges.

Every macro clock pin is gated by its port's enable (the specification, Macro clocks). The
models charge 1.345 pJ for each clock edge, so with free-running macro clocks the banks drew
5.84 mW each by their models and the ring 2.98 mW, 55.9 mW for the block (route 11), or
83.8 mW with today's offsets. The gates save about 45 mW a copy, about 0.36 W over the chip's
eight copies, for 17 clock gate cells a block.

The IR analysis assumes the chip's bump array over the block: 16 um pads on a 25 x 50 um
array whose columns alternate between ``VDD`` and ``VSS``, so that each rail has one bump
every 50 um both ways, with bump rows over the bank rows and the centre band. Each bump is
an ideal source at three points of every M9 strap of its rail under the pad
(``signoff/rmm.toml``, power sources). With that feed the sign-off ir check gives 1.63% (10.3 mV) on ``VDD``
and 2.19% (13.8 mV) on ``VSS`` at SS on route 13, worst at the supply pins of the north banks
(``runs/ir-drop.rst``). Of the 3% per rail, 0.8 to 1.4 points (5.1 to 8.6 mV) are therefore left for
the bumps and the chip's own grid, if the chip counts its limit from the package to the cells. A chip that feeds the block at fewer
points than this array must redo the analysis.

Scan
====

The block has full scan in 16 chains, stitched in its own layout. Chains 0 to 14 are
clocked by ``core_clk`` and hold 1,271 or 1,272 flops each, and chain 15 is clocked by
``export_clk`` and holds 159, so no chain changes clock and none has a lockup latch. The six
flops of the two reset synchronizers have no scan twin and stay off the chains. Each
chain starts and ends near its own ``scan_in`` and ``scan_out`` pins on the south edge, and
inverts or not as the final netlist gives it. The chain order follows the clock tree and is
in the final netlist.

In ``shift``, ``scan_en`` is 1 and both clock ports run at 100 MHz, with the port table's
4 ns budgets on ``scan_in`` and ``scan_out``. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``, so neither mode times it. It reaches every scan flop through a buffer tree of its
own and also enables every clock gate of the block. In functional mode ``scan_en`` must be
held at 0.

Software bring-up
=================

Configuration travels in-band. The port parser inserts write and read descriptors into
the descriptor bus, and read responses come back on the output stream with the request's
tag. Writes have no response, so software confirms them by reading back.

#. Hold both resets low for at least 16 ns with both clocks running, then release them.
   Both are needed at power-up, as Resets above says.
#. Read ``STATUS`` until ``ready`` is 1. ``ID`` reads 0x524D4D01.
#. Write ``BIN_PERIOD`` in ns (10,000 to 10,000,000).
#. Write ``SLICE_SHIFT`` (6 to 16).
#. For each channel in use (0 to 12), write ``MATCH_VALUE``, ``MATCH_MASK``,
   ``START_THRESHOLD`` and ``END_THRESHOLD``, then set ``CHANNEL_CONTROL.enable``.
   Thresholds go in before the enable, since an enabled channel with a start threshold of 0
   enters burst at its first slice boundary.
#. Write ``FIRST_BOUNDARY_LOW``, then ``FIRST_BOUNDARY_HIGH``, which arms the timebase.
   No boundary comes sooner than 2.5 us after the arming write, so the first boundary
   should lie at least that far ahead of the time of day. An earlier one is taken late,
   2.5 us after the write, and one that is a full period or more in the past is taken
   there as a forward step. Arm again only while ``STATUS.sweep_running`` is 0.
#. Write ``CONTROL`` with ``count_enable`` and ``burst_enable`` set.

From then on the sink should stay ready. The block delivers each closed bin within 2.5 us
when the traffic is inside the traffic envelope of the interface, which limits register
reads and burst events together with frames. When the sink stalls, reports are cut short
or lost, and every loss is counted in the closing beats and the drop registers.

Estimates
=========

The bank and ring macros of the kit have a typical Liberty view only, with no layout and no
corner views. What passes through them is therefore an estimate:

- timing of every path into or out of a macro at SS and FF, which the block's constraints
  derate by 10% instead of 5% (the bank read return had 282 ps and the ring port 239 ps of
  setup slack at SS on route 13);
- hold at the macros' inputs, repaired with 20 ps more hold uncertainty than the rest on
  releases 1.0 and 1.1, and with 5 ps more on ``rmm_rf``, whose macros are clocked 30 to
  40 ps ahead of their registers at FF (the specification, Clock tree and hold repair of
  rmm_rf);
- the macros' power, and with it the IR figures above;
- the GDS, where the macros are empty cells, and LVS, which takes them as their LEF pins.

The DRC deck of the sign-off command judges a sample of the die's windows in each run
(51 of 252). Seventeen draws on route 13 and on the ECO layout of release 1.1 covered 210 windows
each, all clean. Of the 42 windows never drawn, 41 touch a macro, so a clean DRC result is one of
those samples.

Hand-off views
==============

``make handoff`` builds the views from the final routed database of the flow (``6_final.odb``
with its DEF and GDS) into ``build/handoff``. The GDS is copied. The other views are written by
the router on that database, in a session for the abstract and the netlists, one for each
mode's constraints, and one for each corner's timing model and parasitics. The LEF abstract and
the three Liberty models are also committed in ``views/`` (``make views``), and the sign-off
command's ``rebuilt`` check holds them equal to the ones built from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``rmm.gds``
     - The flow's routed layout with fill, as sign-off checks it. The kit has no layout for
       the bank and ring macros, so their cells are empty
   * - ``rmm.lef``
     - Abstract of ``rmm``: the die size, the signal pins on M4 at the west and east edges and
       on M5 at the south edge (current layout), ``VDD`` and ``VSS`` as the M9 straps, M1 to M7
       blocked over the whole block and M8 blocked on the block's straps
   * - ``rmm.v``
     - Final netlist without fill, tap and decap cells and without supply connections
   * - ``rmm_physical.v``
     - The same netlist with every fill, tap and decap cell and with ``VDD`` and ``VSS``
       connected, for LVS and power analysis
   * - ``rmm_SS.lib``, ``rmm_TT.lib``, ``rmm_FF.lib``
     - Timing model of the functional mode at each corner
   * - ``rmm_SS.spef``, ``rmm_TT.spef``, ``rmm_FF.spef``
     - Extracted parasitics of the routed block
   * - ``rmm_func.sdc``, ``rmm_shift.sdc``
     - Constraints of each mode, readable alone
   * - Cell audit
     - Instance counts against the approved list, with the Vt mix (``make cell-audit``, apart
       from ``make handoff``)

The abstract blocks M1 to M7 over the whole block, so chip signals neither cross the block nor
route between its wires. The router leaves no opening in them for the signal pins, so the
obstructions on M4 and M5 cover the pins too, and the chip must reach each pin from outside the
block on the pin's own layer. On M8 only the block's own supply straps are obstructions (1.6 um
wide, a ``VDD`` and a ``VSS`` strap every 10.8 um), so the chip may route M8 between them. M9
has no obstruction. It holds only the ``VDD`` and ``VSS`` pins, and the chip grid joins the
block there. No implant, well or cut layer is listed.

The router writes an abstract either with each layer in use blocked over the whole die or with
every shape grown, and both list the threshold implants (LVTN, LVTP, RVTN and RVTP) as
obstructions. We take the whole-die abstract, which also blocks M8 and M9, and keep it as
``build/handoff/work/rmm_occupied.lef``. The abstract script then rewrites its obstructions. It
keeps M1 to M7 as written, puts the M8 straps from the database in place of the M8 obstruction,
and drops the rest. Signals are routed on M2 to M7 only, so M8 holds nothing else.

Both netlists are written from one database, so they name every instance alike. The physical
netlist adds only fill, tap and decap cells, and ``make handoff-check`` holds it to that.

Parasitics
----------

ASAP7 has one set of extraction rules, so each corner's SPEF is extracted in that corner's
session from the same rules, and the three describe the same wires. Every net has the same
total capacitance in all three. They differ only in the numbering of some internal nodes and in
the last digits of a few wire resistances.

Constraints
-----------

Each mode's file is ``constraints/func.sdc`` or ``constraints/shift.sdc`` with the files that it
sources (``common.sdc`` and ``crossings.sdc``) written in place. The port delays of the
committed files count from the mean clock arrival at the registers, which the sign-off
command's ``at_mean_arrival`` finds on the built tree. In the hand-off files that call is
replaced by what it returned on the routed layout at SS: the clock and the clock pin of the
register nearest the mean arrival, as ``-reference_pin``. The files begin with ``set ::clock_tree_built 1``, so the clocks are
propagated. Read back alone, each file gives the same constraints line for line as the
committed files do, and the port budgets are those of the table above.

The reference pins belong to the block's netlist. The files therefore serve where that netlist is
loaded (flat timing of the chip with the block's SPEF). With the timing model, the chip uses the
budgets of the table above.

Timing model
------------

The models are written from ``rmm_func.sdc`` without its ``set_driving_cell`` line, because the
model would otherwise count the buffer that drives each input into every arc. The chip gives
its own drivers. Each corner is written in its own session, because a session with several
corners loaded can give the fast model the slow corner's clock to output. Each model holds:

- setup and hold checks of the clocked inputs against ``core_clk`` or ``export_clk``;
- clock to output of ``m_axis_tvalid``, ``m_axis_tdata`` and ``scan_out``;
- the shortest and longest clock tree paths, the minimum period and the pulse widths of both
  clock pins;
- pin capacitances and the slew and load limits at the pins.

The models leave out:

- The shift mode. The scan ports carry only their functional budgets, and shift timing is
  checked on the netlist and SPEF with ``rmm_shift.sdc``.
- The reset pins as the constraints time them. ``core_rst_n`` and ``export_rst_n`` appear as
  inputs with a setup check against their own clock, taken from the recovery check at their
  reset synchronizer, and with no hold or removal check. The constraints' bound of one period
  from the pin, with clock latency ignored, is not kept as such.
- ``scan_en``, which is held at 0 in the functional mode and so has no arc.
- The crossings between the clock domains, which lie between registers inside the block and
  touch no port arc.
- Corner views of the macros. The bank and ring macros have a typical view only, which the
  models use at all three corners with a 10% derate, so figures that pass through them are
  estimates.
- Derates on the output arcs. The input checks carry the block's 5% derates, while the clock to
  output and clock tree paths carry none, so the chip applies its own.

Checking the views
------------------

``make handoff-check`` fails when a view is missing or empty, when the GDS holds another top
cell than ``rmm`` or does not span the die, when the pins of the LEF, of any
Liberty model or of any SPEF differ from the netlist's ports in name or direction, when the
supply pins leave M9, when M1 to M7 are not blocked over the whole block, when a layer other
than a routing layer of the kit's technology LEF is listed as an obstruction, when an M9
obstruction overlaps a supply pin, when an M8 obstruction lies under a supply pin where the
final DEF has no M8 strap or the DEF has signal wires on M8, when a pin leaves its edge, when a
model does not state its corner's voltage and temperature or its clock to output does not rise
from FF to TT to SS, when the netlists differ by more than fill, tap and decap
cells, or when a mode's constraints read back otherwise than the committed files.
``make handoff-check-case`` runs it on five bad inputs, and passes only when it reports each:

- a LEF without one pin;
- a LEF with the implant obstructions put back;
- a LEF with M9 blocked over the whole block;
- a LEF with M8 blocked over the whole block;
- a slow model without one pin.

Speed grade rmm_rf_1200
=======================

The grade ``rmm_rf_1200`` is ``rmm_rf`` for a 1.2 GHz core clock domain. Its outline
(153.468 x 119.34 um), pin edges, supply pins and bumps are those of ``rmm_rf``, and so are
its resets, its export clock and its port delays, except the core chain ends in functional
mode (600 ps).

Clock range
-----------

The chip must supply 0.833 ns on ``core_clk`` and 2.0 ns on ``export_clk``. The grade keeps
its guarantees only close to these periods:

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Direction
     - What breaks, in order
     - Period
   * - ``core_clk``
     - faster
     - Crossing bounds of 833 ps longer than a period
     - below 0.833 ns
   * -
     -
     - Holdoff of 3,002 cycles under 2.5 us
     - below 0.8328 ns
   * -
     -
     - Evictions beyond the FIFO reserves with the sink ready
     - below 0.8129 ns, evictions dropped below 0.8071 ns
   * - ``core_clk``
     - slower
     - Line rate above the envelope's 1,489 frames in 3,001 cycles
     - above 0.8336 ns
   * -
     -
     - Flush over 2.5 us at the joint limit of the envelope
     - above 0.885 ns
   * - ``export_clk``
     - slower
     - Flush over 2.5 us at the joint limit of the envelope
     - above 2.0005 ns
   * -
     -
     - Evictions beyond the FIFO reserves with the sink ready
     - above 2.049 ns, evictions dropped above 2.064 ns

A grade block must not be clocked at release 1.2's 0.943 ns, whose envelope it does not
carry, and release 1.2 must not be clocked at 0.833 ns, whose holdoff it does not keep.

Port budgets
------------

The grade keeps release 1.2's port delays, drivers and loads, so the port table above holds
with one change. In ``func`` the 15 core chain ends (``scan_out[14:0]``) have an output delay
of 600 ps, not 800 ps. At 0.833 ns the 800 ps would leave 3 ps after the uncertainty for the
last flop of a chain, and nothing outside the block reads these pins in ``func``. In ``shift``
they keep the 4 ns budget, and ``scan_out[15]`` and every functional port keep theirs. The
real inputs keep 425 and 470 ps, which leaves 378 and 333 ps inside the block at 0.833 ns.

Power and supply
----------------

On the sign-off workload at SS, route g4 draws 48.29 mW, 0.93 mW more than ``rmm_rf``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Consumer
     - ``rmm_rf`` (mW)
     - Grade (mW)
   * - Update banks (8 macros)
     - 27.74
     - 27.77
   * - Ring macro
     - 5.03
     - 5.03
   * - FIFO register files (2 macros)
     - 9.05
     - 9.06
   * - Clock buffers and gates
     - 2.18
     - 2.43
   * - Other logic
     - 3.23
     - 3.70
   * - Standard-cell leakage
     - 0.13
     - 0.30
   * - Total
     - 47.36
     - 48.29

The macros draw what they draw in ``rmm_rf``, since their accesses follow the traffic. The
static IR drop at SS with the same bumps is 1.25% on ``VDD`` (at the FIFO register file
``u_high``) and 1.65% on ``VSS`` (at ``u_low``), against 1.81% and 2.61% in ``rmm_rf``.

The grade's M8 straps are 2.0 um wide, a ``VDD`` and a ``VSS`` strap every 6 um with 1 um
between them, where ``rmm_rf`` has 1.6 um straps every 10.8 um. They carry the ground current
of the FIFO pair and the ring west to the nearest VSS bumps, and leave the chip only the 1 um
gaps on M8 over the block, which its LEF blocks (59.2% of the block on M8). The M9 straps and
the bumps are those of ``rmm_rf``.

Cells and views
---------------

The grade uses SLVT cells as well, at 6.4% of its 41,379 instances (RVT 82.2%, LVT 11.4%),
under the approved list's 28% cap (``doc/cell_audit_rf1200.rst``). Its LEF and Liberty at SS,
TT and FF are in ``views/release-1.3``, and ``make g-handoff`` builds them with the GDS, the
netlists, the SPEF of each corner and the constraints of each mode from the routed layout.

Release 1.4
===========

Release 1.4 is route g4 of the grade with 37 clusters of spare cells, so that a later change
of function can be made on M1 to M4 and V1 to V3 alone. It is release 1.3 for the chip: the
same outline, pins, pin order, supply pins, bumps, ports, registers, identifier and timing
at the ports. Its LEF equals release 1.3's, and its Liberty at SS, TT and FF is in
``views/release-1.4``. Its GDS differs from release 1.3's in the base layers, where the spares
stand in place of fill, so release 1.4 replaces release 1.3 before the chip's first masks.

The spares carry no function. Their inputs are tied to tie cells of their own cluster, their
outputs are open and their flip-flops are outside the scan chains, so the scan patterns, the
chain lengths (15 core chains and the export chain) and the scan ports are release 1.3's.
Each spare flop is clocked from a leaf net of ``core_clk``, which adds 0.3 to 5.3 ps of
insertion delay at SS on the 31 leaves that took one. Power at SS on the workload is
48.35 mW (48.29 mW in release 1.3) and the static IR drop 1.25% on ``VDD`` and 1.65% on
``VSS``. The cell audit (``doc/cell_audit_spare.rst``) lists the spares and their ties in
classes of their own.

Release 1.5
===========

Release 1.5 is release 1.4 with the two mends of the RTL that the interface's section Release
1.5 gives, placed and routed anew by the grade's flow and given spare cells by the same stage.
It replaces release 1.4 in the chip: its LEF equals release 1.4's, so the outline, pins, pin
order, supply pins and blockages are the same, as are the bumps, ports, registers, identifier
and timing at the ports. Its Liberty at SS, TT and FF is in ``views/release-1.5``. Every base
layer of its GDS differs from release 1.4's.

It has 35 spare clusters, 455 spares and 70 ties, with the mix and rules of release 1.4. The 11
spare flops that stand more than 5 um from their leaf's nearest register take their clock
through a buffer of their own beside that register. Power at SS on the workload is 48.30 mW
and the static IR drop 1.26% on ``VDD`` and 1.66% on ``VSS``. SLVT cells make 5.6% of its
42,478 instances (RVT 83.2%, LVT 11.2%), and the cell audit is ``doc/cell_audit_fix.rst``.

Release 1.6
===========

Release 1.6 is release 1.5 with the mend of the export reset that the interface's section
Release 1.6 gives, placed and routed anew by the grade's flow and given spare cells by the
same stage. It replaces release 1.5 in the chip: its LEF equals release 1.5's and release
1.4's, and the bumps, ports, registers, identifier and timing at the ports are the same. Its
Liberty at SS, TT and FF is in ``views/release-1.6``. Every base layer of its GDS differs
from release 1.5's.

It has 34 spare clusters, 442 spares and 68 ties, with the mix and rules of release 1.4, and 10
spare flops take their clock through a buffer of their own. Power at SS on the workload is
48.14 mW and the static IR drop 1.25% on ``VDD`` and 1.65% on ``VSS``. SLVT cells make 5.2% of
its 42,422 instances (RVT 84.1%, LVT 10.7%), and the cell audit is ``doc/cell_audit_reset.rst``.
