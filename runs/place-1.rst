place-1: first placement at the real clock
==========================================

The synthesized netlist (38,248 cells) went through the floorplan, grid,
scan swap, first global placement, chain stitching, timing-driven
placement and detailed placement at 888.889 ps, with the flow leaving
``scan_en`` switching so that hold repair covers the shift paths.

The core came out at 206.55 x 137.70 um from 52.0% utilization, and 57%
after scan and repair. Every flop was swapped (11,712), chain 0 held the
102 ``clk_ctrl`` flops and chains 1 to 7 about 1,658 each.

====================================== ========= ==========
Case                                   WNS (ps)  TNS (ps)
====================================== ========= ==========
As constrained in the flow             -30.8     -4,974
Without the ``scan_en`` setup paths    +23.7     0
====================================== ========= ==========

Every failing path ran from ``scan_en`` through its buffer tree into a scan
flop's SE pin: 445 ps of input delay, the tree, then an SE setup of 89 ps.
No sign-off mode times that switching at the functional period, since
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The flow's copy
of the constraints therefore gained a setup-only false path from
``scan_en``, and the repair stopped spending inverter pairs on the enable
tree. The worst functional path was a current-census register through the
XOR and population count into a lane's key. The bank read paths had about
580 ps of slack, which answers the review's question on the bank-to-census
distance. The report with that figure is not kept, and it rests on the
typical-only memory views, so it is an estimate. Run release-1.0 gives the
same paths' slack on the released layout.

At RTL freeze the committed flow's placement (frozen outline, 39,107 cells)
reads -28.0 ps WNS and -2,511 ps TNS as the flow times it, again all
``scan_en`` paths. Timed as sign-off reads ``func``, with ``scan_en`` held
at 0 and parasitics estimated from the placement, it meets setup with
0 TNS. Its worst path runs from ``u_loader.in_reference`` to the
``pix_tready`` register, at +21.9 ps.
