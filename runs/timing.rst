Flow timing against sign-off, and the worst paths
=================================================

Up to route 5 the flow's final report read about -28 ps of setup slack for layouts that sign-off timed at
+11.7 ps. The report timed both corners in one session, and its worst paths were the scan outputs, held to
the 800 ps output budget of the functional mode from the mean clock arrival at the registers. We timed route 6
in three ways on the flow's own extraction and compared each with sign-off (``signoff run --only
slack,clocks``, ``build/signoff_runs/r6_slack``):

==================================================  ================  ==============  ===================
session                                             SS func setup     FF func hold    mean arrival at SS
==================================================  ================  ==============  ===================
router, final report, both corners loaded           -27.6 ps          +5.7 ps (a)     343.4 ps (b)
router, one corner and one mode a session           -16.4 ps          +10.0 ps        343.4 ps
timer from the DEF, one corner and mode a session   +14.9 ps          +10.0 ps        398.3 ps
sign-off                                            +15.7 ps          +9.8 ps         400.0 ps
==================================================  ================  ==============  ===================

(a) Worst over both corners. (b) The reference register of the port budgets, taken from the paths.

Loading one corner a session moved the flow 11 ps toward sign-off, but not the whole way. The rest comes from
the mean clock arrival, which the constraints take from the sign-off command's helper (``at_mean_arrival``).
In the router's sessions the helper finds a reference register 343 ps after the clock edge at SS, while in the
timer's session and in sign-off it finds one at 398 and 400 ps, on the same layout. The scan outputs are
launched from registers at the far end of the core tree (387 to 414 ps), so their required time moves with that
mean one for one. We did not find out why the router's session gives the earlier mean.

The flow therefore times the final layout as sign-off does: ``make final`` now ends with
``flow/corner_timing.tcl``, which reads the routed DEF, the flow's SPEF, one corner's Liberty and one mode's
constraints in a session of its own, for SS and FF in ``func`` and ``shift``. Its figures agree with sign-off
within 0.8 ps of setup and 0.3 ps of hold. Repair inside the router still counts from the earlier mean, which
makes it work on scan outputs that already meet sign-off's budget, and count input setup 55 ps easier than
sign-off. The inputs have at least 405 ps of setup slack at SS, so that does not matter here.

The final layout, route 9, timed by the flow from the DEF (``build/flow/reports/asap7/rmm/base/6_timing_*.rpt``)
and by the whole sign-off run on it (``build/signoff_runs/full10``):

======  =======  ====================  ===================
corner  mode     worst setup           worst hold
======  =======  ====================  ===================
SS      func     +22.1 ps (+24.1 ps)   +34.7 ps
SS      shift    +619.6 ps             +36.4 ps
FF      func     +61.9 ps              +12.0 ps (+11.8 ps)
FF      shift    +779.3 ps             +13.2 ps
======  =======  ====================  ===================

Sign-off's figures are in brackets. The two extract the parasitics apart, so they differ by about 2 ps here.

Worst setup paths at SS in func
-------------------------------

From sign-off's report of the whole run on route 9 (``timing/func/SS/setup.rpt``).

====================  ==================================================  ========
endpoint              start                                               slack
====================  ==================================================  ========
``scan_out[12]``      ``u_burst.g_channel[10].u_channel.peak_time[13]``   +24.1 ps
``scan_out[5]``       ``u_export_fifo.g_entry[53].entry[103]``            +26.1 ps
``scan_out[4]``       ``u_formatter.beat_data[46]``                       +28.0 ps
``scan_out[7]``       ``u_export_fifo.g_entry[22].entry[43]``             +32.8 ps
``scan_out[13]``      ``u_burst.g_channel[9].u_channel.peak_time[13]``    +33.6 ps
====================  ==================================================  ========

Each is a chain's last flop, a buffer or two and the port. The flop sits at the south edge, where the core tree
ends and clocks it later than the mean arrival that the 800 ps budget counts from. With 30 ps of setup
uncertainty, about 57 ps of clock-to-output and the buffers, the 113 ps that the budget leaves goes almost
whole to the path, and no repair can shorten a flop and a buffer.

The worst paths inside the block, from the flow's session of the same layout at SS (``6_timing_SS_func.rpt``):

=============================================  ========  ===================================================
endpoint                                       slack     path (by its start and end registers)
=============================================  ========  ===================================================
``u_formatter.beat_data[0]``                   +36.6 ps  output beat select from the control queue head, 19 cells
``u_regs.answer[11]``                          +41.5 ps  register read mux from the read stage's address, 14 cells
``u_regs.answer[13]``                          +54.5 ps  the same read mux
``u_regs.answer[15]``                          +56.3 ps  the same read mux
``u_regs.answer[20]``                          +58.8 ps  the same read mux
=============================================  ========  ===================================================

The paths that the specification names lie further down: the same-stream loop (``a_word`` back to
``a_word``) at +186.3 ps, the bank read return (bank outputs to ``p3_word``) at +237.0 ps, the bank write
inputs at +409.5 ps, and the ring port at +180.3 ps into the ring's address and +586.0 ps out of its data.

Worst hold paths at FF
----------------------

From sign-off's report of the whole run on route 9 (``timing/func/FF/hold.rpt``).

===============================================  ==============================================  ========
endpoint                                         start                                           slack
===============================================  ==============================================  ========
``u_burst.frame_length[9]/SI``                   ``u_burst.frame_length[1]``                     +11.8 ps
``u_update.p3_superseded/SI``                    ``u_update.p3_valid``                           +12.8 ps
``u_formatter.g_queue[0].count[3]/SI``           ``u_update.evict_valid``                        +13.4 ps
``u_input.tod_sample[4]/SI``                     ``u_input.tod_q[4]``                            +13.5 ps
``u_formatter.report_frames[1]/SI``              ``u_formatter.control_head[1]``                 +13.7 ps
===============================================  ==============================================  ========

All five are scan hops between neighbours on one leaf, with no hold cell between them. Repair stops at the
flow's 10 ps hold margin, and hops that meet it unrepaired stay just above it. No ECO was needed, since
every corner and mode meets setup and hold.
