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

The final layout, route 10, timed by the flow from the DEF (``build/flow/reports/asap7/rmm/base/6_timing_*.rpt``)
and by the whole sign-off run on it (``build/signoff_runs/full11``):

======  =======  ====================  ===================
corner  mode     worst setup           worst hold
======  =======  ====================  ===================
SS      func     +8.3 ps (+6.1 ps)     +36.9 ps
SS      shift    +551.5 ps             +39.5 ps
FF      func     +59.9 ps              +13.5 ps (+13.3 ps)
FF      shift    +742.7 ps             +14.6 ps
======  =======  ====================  ===================

Sign-off's figures are in brackets. The two extract the parasitics apart, so they differ by about 2 ps here.
Route 9, from the RTL before the sweeper change, gave +22.1 ps (+24.1 ps) and +12.0 ps (+11.8 ps).

Worst setup paths at SS in func
-------------------------------

From sign-off's report of the whole run on route 10 (``timing/func/SS/setup.rpt``).

====================  ==================================================  ========
endpoint              start                                               slack
====================  ==================================================  ========
``scan_out[5]``       ``u_update.g_bank[6].u_bank.write_enable_q``        +6.1 ps
``scan_out[3]``       ``u_update.g_bank[4].u_bank.write_enable_q``        +13.4 ps
``scan_out[7]``       ``u_update.u_sweeper.pending_last_timestamp[26]``   +22.1 ps
``scan_out[6]``       ``u_update.g_bank[7].u_bank.write_enable_q``        +23.0 ps
``scan_out[10]``      ``u_input.u_timebase.next_plus_period[53]``         +24.9 ps
====================  ==================================================  ========

Each is a chain's last flop, a buffer or two and the port. The stitch takes the lowest flop of each strip
of the core as the chain's last, and at the south edge these are often the banks' control registers, which
the core tree reaches last. With 30 ps of setup uncertainty, about 57 ps of clock-to-output and the buffers,
the 113 ps that the 800 ps budget leaves goes almost whole to the path, and no repair can shorten a flop
and a buffer. The margin of the worst one, 6.1 ps, is the smallest of the block. Choosing each chain's last
flop by its clock arrival after the tree is built would widen it, and was not tried.

The worst paths inside the block, from the flow's session of the same layout at SS (``6_timing_SS_func.rpt``):

=====================================================  ========  ==========================================
endpoint                                               slack     path (by its start and end registers)
=====================================================  ========  ==========================================
``u_burst.g_channel[1].u_channel.window_sum[20]``      +25.8 ps  window sum from the slice delta, 15 cells
``u_burst.g_channel[1].u_channel.window_sum[21]``      +30.3 ps  the same sum
``u_burst.g_channel[1].u_channel.window_sum[19]``      +39.5 ps  the same sum
``u_burst.g_channel[0].u_channel.delta[16]``           +46.5 ps  slice delta from the closed count, 17 cells
``u_formatter.bytes_increment[32]``                    +51.8 ps  report byte increment from the queue count
=====================================================  ========  ==========================================

These are the burst detector's add and compare columns beside the ring port, which the requirements name as
the crowded part of the floorplan. The paths that the specification names lie further down: the same-stream
loop (``a_word`` back to ``a_word``) at +181.5 ps, the bank read return (bank outputs to ``p3_word``) at
+256.0 ps, the bank write inputs at +424.8 ps, and the ring port at +360.5 ps into the ring's address and
+595.4 ps out of its data.

Worst hold paths at FF
----------------------

From sign-off's report of the whole run on route 10 (``timing/func/FF/hold.rpt``).

=========================================================  ====================================================  ========
endpoint                                                   start                                                 slack
=========================================================  ====================================================  ========
``u_burst.frame_length[0]/SI``                             ``u_burst.frame_length[1]``                           +13.3 ps
``u_burst.u_ring.read_data[177]/SI``                       ``u_burst.u_ring.read_data[0]``                       +14.1 ps
``u_formatter.report_words[8]/SI``                         ``u_input.desc_q[55]``                                +14.2 ps
``u_burst.g_channel[0].u_channel.closed_count[11]/SI``     ``u_burst.g_channel[0].u_channel.closed_count[1]``    +14.4 ps
``u_export_fifo.g_entry[44].entry[69]/SI``                 ``u_export_fifo.g_entry[44].entry[78]``               +14.4 ps
=========================================================  ====================================================  ========

All five are scan hops between neighbours on one leaf, with no hold cell between them. Repair stops at the
flow's 10 ps hold margin, and hops that meet it unrepaired stay just above it. No ECO was needed, since
every corner and mode meets setup and hold.
