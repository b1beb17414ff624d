First synthesis at full size
============================

The whole RTL was synthesized at the SS corner with LVT cells and the macros' views, at several values of
``MISS_ENTRIES``, to set the parameter and the outline. Cell counts include buffers and the 107 clock gates
that the RTL instantiates. Areas include 13,155.3 um2 of macros.

The first runs were made while the core RTL was still being written, so they do not all come from one
version of it. The two runs at the bottom were made on the same RTL, that of commit ``295edbe`` with the
parameter overridden, and they decided the value.

============  ==============  =======  =========  ==========  ==============================
entries       RTL             cells    registers  area (um2)  note
============  ==============  =======  =========  ==========  ==============================
48            working copy    49,508   11,655     20,177.7    first run, outline derived
47            working copy    47,628   11,587     20,128.6
46            working copy    48,331   11,517     20,110.3
45            working copy    47,495   11,447     20,053.0
42            working copy    46,642   11,237     19,863.2
43            ``295edbe``     51,044   12,251     20,523.8
48            ``295edbe``     53,528   12,656     20,799.6
============  ==============  =======  =========  ==========  ==============================

Between the two runs on one RTL an entry costs about 500 cells and 55 um2. The design-review finding on the
hold time asks for 42 entries at least, but the hold time as built is about 171 cycles, and the workload
measured 0.247 lines a cycle at 42 entries against the 0.25 target. At 43 and at 44 entries it measured
0.2500. Of the counts that meet the target, 43 is nearest the planned 48,000 cells, so ``MISS_ENTRIES`` is
43. The count is 6% above the plan's estimate, because the miss table and the awaiting-B list are held in
flops. Nothing was added or removed to move it.

The outline (core 251.424 x 155.520 um) was derived from the first run's area, 20,177.7 um2 over 52%. The
RTL at 43 entries fills 52.6% of that core before scan, taps and repair.

The synthesis estimate of the latest path was 65 ps short of the clock in the first run. It ran from the
core reset synchronizer through the ready gating to ``sh_wr_ready``, a path that placement met.
