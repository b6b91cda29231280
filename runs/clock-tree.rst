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
