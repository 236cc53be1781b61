cts-1 and cts-2: clock trees
============================

**cts-1.** The stock tree builder with RVT buffers gave ``clk_core`` 318 to
341 ps of insertion in eight levels but ``clk_ctrl`` only 82 ps. The
memories, hung straight on the nearest leaf nets, reached 467 ps, because
one leaf drove two banks over 44 to 61 um. Port budgets count from the mean
clock arrival, so every path between the clocks lost about 250 ps. The
lines below summarize the tree step's log, which is not kept: the latency
lines are shortened and the worst path is written out by hand.

::

    [INFO CTS-0901]  Latency 317.8 - 340.6 ps, skew 22.8 ps   (clk_core)
    [INFO CTS-0901]  Latency 81.4 - 82.1 ps, skew 0.8 ps      (clk_ctrl)
    worst path: scan_en to u_csr.cost_limit[2]/SE, slack -138.4
    [INFO RSZ-0032] Inserted 6406 hold buffers.

The fix went into ``flow/cts.tcl``: LVT tree buffers with bounds of 40 ps
skew and 50 ps slew, a leaf buffer of its own for each memory driven from
the net above the nearest leaf, and ``clk_ctrl`` delayed at its root until
its mean arrival is within 10 ps of ``clk_core``'s.

**cts-2.** The trees balanced at 252 to 275 ps (``clk_core``) and a mean of
256 ps (``clk_ctrl``). The remaining -19.7 ps were all ``scan_en`` paths into
clock-gate SE pins, which sit about 130 ps early on the tree. As in
place-1, the flow's copy of the constraints takes a setup-only false path
from ``scan_en``, and sign-off times it in ``shift`` at 5 ns.
