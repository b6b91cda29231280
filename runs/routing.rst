First routes
============

Both runs took the clock tree stage's result through global routing with repair at both corners, detailed
routing on M2 to M7 and filler insertion (``make route``, 8 threads, under a minute in all).

Pins of banks 2 and 6
---------------------

The first detailed route stopped after five rounds with 1,027 violations, nearly all on M4 at x = 66.46 um,
the pin edges of banks 2 and 6 (the west banks of the second pair)::

    Violations left: 492 Metal Spacing on M4, 221 Lef58SpacingEndOfLine on M4, 116 Corner Spacing on M4,
      104 Lef58EolKeepOut on M4, 32 Lef58EolKeepOut on M5, 18 Cut Spacing on V5, 15 Cut Spacing on V4
    38 at ( 66.40 103.82 ) - ( 66.52 105.16 ): pins or wires hemmed in by obstructions or supply wires

The macros' signal pins are 24 nm squares on M4, 24 nm from the ends of their own M4 supply stripes. Banks 0
and 4, whose pins are clean, had their pin centres midway between two M5 tracks. Banks 2 and 6 had theirs
exactly on an M5 track, so the router dropped the via right on the pin, and its M4 enclosure reached the
supply stripes. The macro placement now moves every macro west by less than one M5 pitch (48 nm), until its
pins lie midway between M5 tracks. This changes the floorplan stage.

=====================================  ==================  ==================
figure                                 pins on M5 tracks   pins between tracks
=====================================  ==================  ==================
detailed route violations              1,027               0
global route overflow (tracks)         9                   14
worst setup slack at global route      +36.8 ps            -45.2 ps (a)
worst hold slack at global route       +10.0 ps            +4.5 ps
hold buffers added at global route     2,483               2,823
cell utilization after routing         about 69%           68% (15,377 um2)
=====================================  ==================  ==================

(a) The second run also took the new functional budgets of the scan ports (800 ps output delay on the core
chains' ``scan_out``). The chain ends are ordinary flops anywhere in the core, launched up to 63 ps after the
mean clock arrival, and the path is a flop and one buffer, so repair cannot close them. Ten chain outputs miss
by 12 to 32 ps in the flow's final report, with extracted wires. Sign-off's own timing did not flag them.

Not checked here: crosstalk, and the router's checker after fill, which sign-off runs.
