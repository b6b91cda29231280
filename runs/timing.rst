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

The final layout, route 11, timed by the flow from the DEF (``build/flow/reports/asap7/rmm/base/6_timing_*.rpt``)
and by the whole sign-off run on it (``build/signoff_runs/full12``):

======  =======  ====================  ===================
corner  mode     worst setup           worst hold
======  =======  ====================  ===================
SS      func     +25.0 ps (+25.0 ps)   +36.2 ps
SS      shift    +557.8 ps             +36.2 ps
FF      func     +65.8 ps              +13.2 ps (+13.1 ps)
FF      shift    +747.3 ps             +13.2 ps
======  =======  ====================  ===================

Sign-off's figures are in brackets. The two extract the parasitics apart, so they may differ by a few
picoseconds. Route 10, which kept each chain's last flop from the stitch, gave +8.3 ps (+6.1 ps) and
+13.5 ps (+13.3 ps); route 9, from the RTL before the sweeper change, +22.1 ps (+24.1 ps) and +12.0 ps
(+11.8 ps).

Worst setup paths at SS in func
-------------------------------

From sign-off's report of the whole run on route 11 (``timing/func/SS/setup.rpt``).

====================  =====================================================  ========
endpoint              start                                                  slack
====================  =====================================================  ========
``scan_out[12]``      ``u_export_fifo.g_entry[59].entry[16]``                +25.0 ps
``scan_out[0]``       ``u_update.u_sweeper.pending_tod[56]``                 +29.8 ps
``scan_out[3]``       ``u_update.g_bank[4].u_bank.write_row_q[2]``           +30.2 ps
``scan_out[6]``       ``u_update.g_bank[7].u_bank.write_word_q[46]``         +31.1 ps
``scan_out[5]``       ``u_update.g_bank[7].u_bank.write_row_q[2]``           +31.5 ps
====================  =====================================================  ========

Each is a chain's last flop, a buffer or two and the port. With 30 ps of setup uncertainty, about 57 ps of
clock-to-output and the buffers, the 113 ps that the 800 ps budget leaves goes almost whole to the path, and no
repair can shorten a flop and a buffer; what is left depends on how late the tree clocks the last flop. In
route 10 the last flops were chosen by place, and ``scan_out[5]`` came from bank 6's ``write_enable_q`` at
+6.1 ps. Route 11 takes as each chain's last flop a nearby flop that the tree reaches earlier
(``scan-chains.rst``), and the worst scan output is now at +25.0 ps.

The worst paths inside the block, from the flow's session of the same layout at SS (``6_timing_SS_func.rpt``):

========================================================  ========  ==========================================
endpoint                                                  slack     path
========================================================  ========  ==========================================
``u_burst.g_channel[0].u_channel.accumulator[20]``        +36.9 ps  the channel's window accumulator
``u_burst.g_channel[0].u_channel.accumulator[17]``        +39.1 ps  the same accumulator
``u_burst.g_channel[0].u_channel.accumulator[19]``        +40.0 ps  the same accumulator
``u_burst.g_channel[0].u_channel.accumulator[16]``        +48.7 ps  the same accumulator
``u_formatter.bytes_increment[31]``                       +56.7 ps  report byte increment from the queue count
========================================================  ========  ==========================================

These are the burst detector's add and compare columns beside the ring port, which the requirements name as
the crowded part of the floorplan; in route 10 the worst of them was a window sum of channel 1 at +25.8 ps.
The paths that the specification names lie further down: the same-stream loop (``a_word`` back to ``a_word``)
at +190.8 ps, the bank read return (bank outputs to ``p3_word``) at +264.8 ps, the bank write inputs at
+421.5 ps, and the ring port at +357.2 ps into the ring's address and +594.9 ps out of its data.

Worst hold paths at FF
----------------------

From sign-off's report of the whole run on route 11 (``timing/func/FF/hold.rpt``).

=========================================================  ====================================================  ========
endpoint                                                   start                                                 slack
=========================================================  ====================================================  ========
``u_formatter.bytes_increment[5]/SI``                      ``u_formatter.control_head[1]``                       +13.1 ps
``u_formatter.report_tag[6]/SI``                           ``u_formatter.report_active``                         +14.2 ps
``u_formatter.report_words[8]/SI``                         ``u_input.desc_q[55]``                                +14.2 ps
``u_burst.u_ring.read_data[177]/SI``                       ``u_burst.u_ring.read_data[0]``                       +14.3 ps
``u_export_fifo.g_entry[44].entry[69]/SI``                 ``u_export_fifo.g_entry[44].entry[78]``               +14.3 ps
=========================================================  ====================================================  ========

All five are scan hops straight from one flop's output to the next flop's scan input, with no hold cell
between them. Repair stops at the
flow's 10 ps hold margin, and hops that meet it unrepaired stay just above it. No ECO was needed, since
every corner and mode meets setup and hold.

Route 13, with gated macro clocks
---------------------------------

Route 13 (commit f1a9902) is the final layout. The flow's figures from the DEF, with those of the thirteenth
whole run (``build/signoff_runs/full13``) in brackets:

======  =======  ====================  ===================
corner  mode     worst setup           worst hold
======  =======  ====================  ===================
SS      func     +17.3 ps (+16.8 ps)   +33.1 ps
SS      shift    +591.3 ps             +33.1 ps
FF      func     +58.3 ps              +11.2 ps (+11.2 ps)
FF      shift    +770.4 ps             +11.2 ps
======  =======  ====================  ===================

The worst setup paths at SS are again the scan outputs' (sign-off's ``timing/func/SS/setup.rpt``):
``scan_out[2]`` from bank 4's ``read_row_q[2]`` at +16.8 ps, ``scan_out[3]`` from bank 5's ``write_word_q[54]``
at +24.9 ps and ``scan_out[12]`` from FIFO entry 24 at +29.8 ps. Inside the block the worst path is a window sum of burst channel 8 at +17.9 ps in the
flow's session, and the named paths lie further down: the same-stream loop at +210.4 ps, the bank read return
at +281.8 ps, the bank write inputs at +407.0 ps, and the ring port at +239.0 ps into the ring and +618.4 ps
out of it.

The worst hold paths at FF are scan hops, as before: ``u_update.p3_from_w1`` to ``evict_stream[1]`` at
+11.2 ps, ``u_formatter.control_head[1]`` to ``u_input.desc_q[54]`` at +12.9 ps and ``u_update.p3_from_a`` to
the formatter's queue count at +13.0 ps (``timing/func/FF/hold.rpt``).
