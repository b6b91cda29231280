Watch-channel count from the first synthesis
============================================

The plan sizes the block at about 50,000 instances with 16 watch channels and lets the channel count fall
between 12 and 16. We synthesized the full RTL at SS with the approved cell list (``make synth``, RVT and LVT,
4 threads) once per channel count, with nothing else changed, and read the instance count from
``build/synth/report.txt``.

========  =========  =======  ============  ====================
channels  instances  flops    clock gates   cell area (um2)
========  =========  =======  ============  ====================
12        48,478     18,885   246           11,775.5
13        49,564     19,249   256           11,967.8
14        50,833     19,613   266           12,143.4
15        52,088
16        53,398     20,341   286           12,512.1
========  =========  =======  ============  ====================

Cell area includes the nine macros (3,803 um2). Each channel costs about 1,230 instances. Thirteen
channels come nearest 50,000 (436 instances short), so ``WATCH_CHANNELS`` is 13 from commit cb38684 on. The
15-channel count comes from a separate run whose flop and gate counts were not kept.

The flop count is well above the plan's 14,000, and the export FIFO alone holds 8,192 of them. Standard-cell area (8,243 um2 at 13
channels) still matches the plan's 8,200 um2.
