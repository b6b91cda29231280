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
trees start there, the core tree from the west edge and the export tree from the
south-east.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 4 ns each way in ``shift``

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
     - Ports
     - Layers
   * - west
     - ``desc_valid``, ``desc_data``, ``tod_ns``, ``core_clk``, ``core_rst_n``
     - M4, M6
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``export_clk``,
       ``export_rst_n``
     - M4, M6
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
   * - top
     - ``VDD``, ``VSS``
     - M9

The block routes its signals on M1 to M7 and uses M8 and M9 for its grid. Chip signals do
not cross the block. Over it, only the chip grid on M8 and M9 meets the block's straps.
The outline is 1.3:1, with a core of about 171 x 131 um in the current layout, and is fixed
at RTL freeze. The LEF gives the exact size.

Supply and power
================

The supply pins are straps on M9 along the block, through which the chip grid feeds it.
The block's grid keeps static IR drop within 3% of 0.63 V (18.9 mV) per rail, from the M9
pins to the cells, at SS power. This is the block's share of the chip's drop, so the chip
grid must deliver the supply to the M9 pins within its own share.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Consumer (SS, 0.63 V, 100 C, full rate)
     - Power
     - Current
   * - Eight bank macros, 3 mW each
     - 24 mW
     - 38 mA
   * - Ring macro
     - 5 mW
     - 8 mA
   * - Logic, leakage included (estimate)
     - 22 mW
     - 35 mA
   * - Total
     - 51 mW
     - 81 mA

The logic figure is an estimate until the sign-off power check runs on the routed netlist
with the workload's activity. The macro figures rest on typical-only models.

Scan
====

The block has full scan in 16 chains, stitched in its own layout. Chains 0 to 14 are
clocked by ``core_clk`` and chain 15 by ``export_clk``, so no chain changes clock and none
has a lockup latch. In ``shift``, ``scan_en`` is 1 and both clock ports run at 100 MHz.
``scan_en`` also enables every clock gate of the block. In functional mode ``scan_en``
must be held at 0. Chain 15 is short (the export side), and the core chains share the rest
evenly. The chain order is in the final netlist.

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

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Routed layout of ``rmm`` with the macros merged
   * - LEF
     - Abstract with pins, supply straps on M9 and routing blockages on M1 to M9
   * - Liberty
     - Timing views of the block at SS, TT and FF
   * - Netlist
     - Final Verilog netlist with scan stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the modes ``func`` and ``shift``
   * - Cell audit
     - Instance counts against the approved list, with the Vt mix
