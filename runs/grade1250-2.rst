grade1250-2: scan chains stitched by clock branch
=================================================

Run baseline-800 traced 6,681 of release 1.0's 8,971 hold buffers to scan
hops between clock branches. The stitch step now takes the flops of each
clock gate, or of a clock's free tree, as one run ordered in 8 um bands, and
joins the runs from west to east (commit c6edbee). The chains cross between
branches 84 times in all. The same change serves both grades. This run is
the 1.25 GHz grade with that order, before its pins were fixed to release
1.0's positions.

======================================= =============== ===============
Figure                                  grade1250-1     grade1250-2
======================================= =============== ===============
Hold buffers inserted                   about 9,000     2,552
Placed cells                            52,474          46,148
Setup at global route (router's timer)  +11.4 ps        +17.6 ps
Overflow at global route                2 tracks        35 tracks
Router violations after routing         0               0
Setup before recovery (sign-off)        +16.9 ps        +26.3 ps
Hold before recovery (sign-off)         +11.1 ps        +14.8 ps
Setup after recovery (sign-off)         +9.5 ps         +10.9 ps
Hold after recovery (sign-off)          +10.9 ps        +13.1 ps
======================================= =============== ===============

The hold buffers that went were on SI pins, which lie on no functional
setup path, so the setup gained comes from a less crowded placement rather
than from the repair margin (review row S1). The longer hops between
branches cost some overflow at global route, which the router cleared.

Timer correlation
-----------------

The hold repair margin stays at 18 ps only if the router's timer is still
that far from sign-off. We timed the routed block before recovery in both,
endpoint by endpoint, as run margin-1 did for release 1.0::

    func_ss_max: worst ours 21.4 theirs 26.3
       ours-theirs all: min -41.4 max 9.9
       near-critical (1375): min -36.6 max 2.5
    func_ff_min: worst ours 14.8 theirs 14.8
       ours-theirs all: min -19.4 max 10.6
       near-critical (10039): min -8.0 max 9.4

The router's timer reads hold up to 10.6 ps more optimistic than sign-off
(10.9 ps in run margin-1) and setup up to 9.9 ps (12.2 ps), so the margins of
18 ps for hold and the recovery's bands of 15 and 12 ps stand.

Sign-off
--------

The whole sign-off of this layout after recovery, with ``--record``, gave::

    SIGNOFF PASS amber_ofu_1250: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

on its second run. The first failed ``electrical``: recovery had swapped an
INVx1 that drives three large inverters to RVT, and its net reached 372 ps
of slew against a limit of 320 ps. Recovery now keeps the slew limits too
(commit cb11e53). The worst setup endpoint was a clock-gate enable,
``u_census.g_pixel[1].u_queue_gate.u_icg/ENA`` from the core reset
synchronizer (+10.9 ps), and the worst hold the count copies into ``u_csr``
(+13.1 ps). The thinnest port hold, ``scan_in`` at 8.4 ps in release 1.0,
became 16.8 ps.

The grade's abstract then differed from release 1.0's in 289 pins, because
the pin placer ran on a new placement. The pins are now placed from release
1.0's positions in both grades (commit d451308), and the figures of the
released grades are in run release-1.1. The record written by this run was
not kept.
