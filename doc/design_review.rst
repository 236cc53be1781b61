Amber-OFU design review
=======================

The plan was reviewed before design work by reviewers who got only the
statement of work and the plan, and who worked concrete cases through it. Each
confirmed fault below changed the plan. Later changes to the architecture got
the same kind of review, and cases raised against the plan after it was fixed
are listed with their outcome. The last column names the test or run that
covers each row.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 16 lanes a group takes seven search cycles. Lanes starting in
       cycle 6 put the word in memory in cycle 17, a latency of 18, and 17
       to 19 lanes would spread one lane over two pixels.
     - high
     - LANES/4 lanes a pixel, only 16 and 20 accepted. At 16 lanes the
       census moves into the alignment cycle and the per-pixel minimum takes
       one cycle.
     - Search-pipeline test at 16 and 20 lanes, with an assertion that each
       word is written 15 cycles after the group's first read
   * - R2
     - After a reset, tile A loads and tile B loads while A is still in
       level 1. B's level 2 and median write the one coarse area of vector
       store 1, and A's last level 1 groups read B's vectors as predictors.
     - medium
     - A tile's level 2 starts only after the previous tile's level 1
       median has ended.
     - Bench runs of back-to-back tiles from reset and after an idle gap,
       checked against the model
   * - R3
     - The core has finished three tiles, so a done toggle is 1. A control
       reset alone clears the control copy, and the first cycle after it
       sees a change: status set, interrupt raised, no tile finished.
     - high
     - Counts are kept in ``clk_core`` and read as levels, and the control
       copies follow the counts while either domain is in reset.
     - Bench reset runs with events pending, checking status, counts and
       ``csr_irq`` after each reset alone
   * - R4
     - An early ``pix_tlast`` started a discard up to the next
       ``pix_tlast``, which threw away the next, good tile uncounted. Two
       errors in consecutive core cycles flipped an error toggle twice
       between control edges.
     - medium
     - An early ``pix_tlast`` ends the bad tile and the next beat starts a
       new one. Only a missing ``pix_tlast`` starts a discard. The error
       count is kept in ``clk_core``.
     - Bench framing run: early and missing ``pix_tlast`` and two errors as
       close as the loader allows (two core cycles apart), in both clock
       phases, each followed by a good tile
   * - R5
     - The ``vec_`` register behind a clock gate enabled by "valid low or
       ready high" never clocks during reset while the sink holds
       ``vec_tready`` low, so from an all-ones start ``vec_tvalid`` leaves
       reset at 1.
     - medium
     - ``ofu_clock_gate`` opens while its domain is in reset.
     - Four-state reset simulation with ``vec_tready`` low, and the
       gate-level bench runs from all ones
   * - R6
     - A six-row strip takes its two new rows only after the last group of
       the row has read the old ones, about six cycles a row, and each
       return to level 0 reloaded 30 words: about 160 cycles, not 60.
     - medium
     - An eight-row level 0 strip with two rows prefetched and a separate
       coarse strip, so a level switch needs no reload.
     - Sustained workload, ``tile_cycles`` against the cycle budget
   * - R7
     - 36 rows of five words put parts of three words into one beat, 2.7
       writes a beat against the stated two. A level 2 reference row cannot
       be paired, so the stolen cycles are 176, not 168.
     - medium
     - Level 0 of the current store packed linearly, two writes a beat, and
       176 bank write cycles in the budget.
     - Bench check of the ``pix_tready`` pattern, and the workload figure
   * - R8
     - Eight 16.72 um macros in one row with the west strip, two channels
       and side-by-side stores came to about 230 um against a 210 um core.
     - medium
     - Current stores stacked in one column and vector stores stacked at
       the east edge, 20 um bank channels, halos stated in the script.
     - First floorplan run and the floorplan check
   * - R9
     - Flush on the south edge in R0 and MY, the banks' read data pins sit
       at the bottom, 80 to 115 um from the census registers above them.
     - medium
     - Each bank pair flipped top to bottom (R180 and MX), so that the read
       data pins face the centre band.
     - Sign-off's memory read paths (worst +521 ps at SS in run
       release-1.0, an estimate on typical-only memory views) and the
       layout picture

The reviews also worked through, and found sound, the search ranges and
census radius inside the reference windows, the decimation alignment, the
10-pixel span over two words of opposite column parity, the store
capacities, the vector and cost field widths, the 20-lane stage table, the
port budgets (462, 417 and 771 ps inside the block), the 3:2 outline at 52%,
the pin counts per edge, and the throughput at 16 lanes (about 2,580 cycles
against 2,750).

Architecture change review
--------------------------

The specification changed the plan in seven places: current-window level 1
and 2 words written during the current phase with a paced ``pix_tready``,
interrupt status set from counts read across as levels, a group start three
cycles ahead of its first read, current strips with the edge replication
already applied, ``LANES`` fixed at 20, a queue of pending bank writes in the
loader, and a stated skew between the two clock ports. A review that got only
the statement of work and the changed specification worked cases through it
by hand. No simulation was run for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Level 0 groups issue back to back, so every bank cycle is a read.
       Beat 95 (reference row 3, word 1) leaves one write pending, the
       ready stays high, and beat 97 completes the pair of words 2 and 3, a
       level 1 row and a level 2 row: four writes for a queue of two, and a
       reference word is lost.
     - high
     - The loader holds up to four pending writes and takes a reference
       beat only when the free entries cover the writes it completes.
     - Bench workload with the input always valid during level 0, checked
       against the model, and the loader's queue assertion
   * - A2
     - At 16 lanes a group holds the lanes for seven cycles, but the issue
       rule allowed a group every five, so two groups met in the lanes. The
       reason given for 20 lanes also misread the limit, which the
       statement of work stretches in proportion for fewer lanes.
     - medium
     - Groups issue at most once in seven cycles at 16 lanes. The block is
       built at 20 lanes because the sign-off goal is 2,200 cycles for
       both values, and 16 lanes stay a tested fallback.
     - Search-pipeline test at 16 lanes with groups issued every seven
       cycles
   * - A3
     - If the control side synchronized ``rst_core_n`` itself, it would see
       the core out of reset one edge after the counts had cleared, and a
       false DONE event would be raised in one clock phase.
     - low
     - The control side reads the core's own synchronized reset as a
       level, which rises one core edge before the counts clear.
     - Bench core reset run with counts pending, in both phases
   * - A4
     - ``csr_irq`` was described once as the OR of status and mask, which
       is 1 with the mask set and no event.
     - low
     - ``csr_irq`` is the OR of status AND mask, registered.
     - Bench register run: ``csr_irq`` low with the mask set and status
       clear
   * - A5
     - With a registered ``pix_tready`` a first beat at core edge E cannot
       see an ENABLE written at E-1, nor a ``COST_LIMIT`` written at E, as
       the collision table claimed.
     - low
     - The interface specification states the outcome that the registered
       ready gives.
     - Bench register run around a first beat

The review found sound the 202 current-store writes a tile and the pacing,
the planned steady state of about 1,920 cycles with the longer load hidden, the
one-cycle delay that clears a predictor read from a coarse group's write, the
strip slot arithmetic and refill counts, the count comparison in both clock
phases, the inter-clock uncertainty of 47 ps setup and 28 ps hold within a
full core period, the 20-lane latency and the address maps.

Cases raised after the review
-----------------------------

Two further cases were raised by reading the plan and the statement of work.
Each was checked against the design as specified, with the test named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - With a one-bit error toggle, two framing errors in consecutive core
       cycles flip it back before the control side samples it, so in one
       clock phase ERROR and ``csr_irq`` are never set although the count
       rose by two.
     - high
     - Already handled: ERROR is set when the error count, read across as
       a level, differs from its control-side copy, so any number of errors
       between two control edges sets it. ``pix_tready`` is never high two
       cycles running, so two errors are at least two core cycles apart.
     - Bench framing run: the closest pair of errors in both clock phases,
       each followed by a good tile, with ``ERRORS`` and ERROR checked
   * - C2
     - Skew between the ``clk_core`` and ``clk_ctrl`` ports is not limited.
       A count bit captured in ``clk_ctrl`` with zero hold slack at FF fails
       by 12 ps if the SoC delivers ``clk_ctrl`` 20 ps late, and the
       Liberty view does not show these internal paths to the SoC.
     - medium
     - Fixed: the integration notes allow at most 20 ps between the two
       clock ports, and the constraints add it to the uncertainty of every
       path between the clocks (47 ps setup and 28 ps hold).
     - Sign-off timing in ``func`` at both corners, with the inter-clock
       uncertainty in the constraints

Speed grade review
------------------

The plan for the 1.25 GHz grade (800 ps core clock, the 1.125 GHz grade
kept) got the same kind of review, by reading the plan against the budgets
and the release 1.0 records. Its figures at 800 ps were derived from the
888.889 ps records, so each fix names the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan expected a scan stitch order to give back much of the setup
       spent on the 18 ps hold margin. The margin rests on the router's
       timer reading hold up to 10.9 ps optimistic at a functional endpoint
       (``g_lane[3].u_lane.key[9]/D``, run margin-1), and hold buffers on a
       path from a QN into an SI lie on no functional setup path.
     - medium
     - The 18 ps margin stays unless the same correlation on an 800 ps
       layout allows less. A stitch order that never hops from a free into
       a gated clock branch counts as a hold fix for the scan paths only.
     - Run baseline-800 (hold buffers by family) and the correlation in
       run grade1250-2
   * - S2
     - The plan allowed retiming inside the 16-cycle latency, but no cycle
       is free: at 20 lanes cycles 0 to 15 are all used, at 16 lanes the
       census shares the alignment cycle, and the search-pipeline test
       asserts the write in cycle 15. A register on the census-to-key path
       makes the latency 17.
     - high
     - The specification gets the 800 ps stage table for both lane counts
       before any RTL change, and changes that add no cycle come first.
     - Search-pipeline test at 16 and 20 lanes, the bench unchanged, and
       the stage table in the specification
   * - S3
     - The setup gap was counted from the figure after leakage recovery,
       which charges recovery's own spending to the grade. Recovery stops
       each path at its 15 ps band, so that figure says nothing about which
       paths fail at 800 ps.
     - medium
     - The release 1.0 block before recovery is timed by sign-off at
       800 ps, and the work is planned from its failing endpoints by family.
     - Run baseline-800
   * - S4
     - The plan said that an equal LEF lets the top take either grade in
       the same place. The top balances its clock pins to the Liberty
       insertion, and port hold at FF is as thin as 8.4 ps (``scan_in``), so
       a tree 10 ps later than release 1.0's fails ``scan_in`` hold at a top
       balanced for 1.0.
     - high
     - The grades share outline, pins and supply shapes, not timing views.
       Each grade's Liberty gives its own figures, and the integration notes
       say that the top re-times and re-balances with the views of the grade
       it takes, with both grades' port hold side by side.
     - The views check on both grades and the port hold table in the
       integration notes

The review found sound the time left inside the block for the ports at 800
and 1,600 ps (373 ps for ``pix_``, 328 ps for ``vec_`` and the other ports
after uncertainty, 593 ps for ``csr_``), the memory read paths (+521 ps
becoming about +432 ps), the drop scaled with frequency (about 1.17 %
against 2 %), and the Vt mix, insertion and skew limits, which do not depend
on the period.

Functional ECO review
---------------------

The plan for release 1.2, a functional change made as an ECO on the routed
databases of both grades of release 1.1, got a reading review across the
RTL, the crossing, scan, timing at both periods, the database script and
sign-off, against the release 1.1 records. Nothing was run in that review;
the last column names the test or run that covered each row in release 1.2.
The ECO build, its patches and the make targets named below are those of
release 1.2's commit; release 2.0 carries the change in its RTL and does
not run them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan rerouted only the nets whose pins change and touched no
       clock wire. The router also moves neighbours and clock trunks, and the
       frozen clock-tree check covers the tree's cells, places and sinks, not
       its wires. A register placed beside ``u_csr`` joins the leaf of
       ``done_copy`` and ``error_copy``, the thinnest hold of both grades,
       whose D nets are not changed nets and would not be timed by a repair
       on changed nets.
     - high
     - Every other net is held as special wiring in a scratch session and
       the new routes are spliced back. A project check compares each net's
       wiring with release 1.1's. The whole block is timed by sign-off, and
       the views, insertion and port hold are issued again.
     - ``make ECO=1 check-wiring`` (and its bad case) and the views check
       on both ECO layouts, run eco-1
   * - E2
     - The plan added the saturation test as a bench run of its own. The
       bench already has twelve runs, the most that sign-off takes, and
       65,536 errors at two core cycles each are beyond the framing run's
       watchdog.
     - high
     - A phase appended to the framing run of the patched bench, after its
       release 1.1 checks, with one-beat tiles at the loader's full rate,
       checks from 65,533 to 65,538 in both phases of ``clk_ctrl``, then a
       good tile. The watchdog is raised and the run times recorded.
     - The ECO bench on RTL and both netlists (verification plan, section
       ECO of release 1.2)
   * - E3
     - The plan let a new register join a scan chain but kept the chain
       checks. The shift check takes each chain's length from the stitch
       report, which the ECO does not rewrite, so the changed chain traces
       one flop longer and its polarity flips with the scan flop's inverted
       output.
     - medium
     - The ECO writes each chain's length and polarity and the scan check
       reads them. The register joins its neighbours' clock branch, never
       between a synchronizer's two stages, with scan enable from the tree.
       The integration notes give the changed chain.
     - ``make ECO=1 scan-sim`` on both layouts, and
       ``scan-sim-polarity-case``
   * - E4
     - The plan gave the ECO a configuration but not its own sources. The
       shared part of the configurations named the released design
       description, so the ECO's RTL check would fail on the saturated count
       and its bench would never run the new phase; the four-state run and
       equivalence read the released RTL too.
     - high
     - An ECO design description names the patched copies, which make
       builds before any check. Each configuration sets its own design, and
       the project's scripts take their file lists from the description in
       use.
     - The ECO configurations' bench, equivalence and RTL checks and
       ``make ECO=1 xreset``
   * - E5
     - The plan repaired setup on the changed nets with the flow's margin
       of zero. At 800 ps a branch on the loader flops that also feed the
       ``pix_tready`` logic, placed beside ``u_csr``, is over 100 um long,
       the old drivers may not be resized, and the router's timer reads
       setup up to 12.2 ps optimistic.
     - medium
     - Cones are placed beside the old flops they read, new branches are
       buffered at the old driver, setup is repaired to 15 ps on every path
       through new logic and hold to 18 ps, with new cells only.
     - Sign-off's worst setup and hold on the changed paths of both grades,
       run eco-1

The review found sound the spacing of framing errors (two core cycles at
least, so the count changes at most once per ``clk_ctrl`` edge), the reset of
one domain alone, the new crossing path (one core period, like the count's),
the register map, the interrupt path, the Vt mix and the drop.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The RTL change and its specification section were then given, with the
statement of work alone, to a reviewer who had no part in them. It worked
cases cycle by cycle and ran its own short bench on the patched RTL (errors
65,535 to 65,540 in both phases, reads across four wraps, each reset alone
and both together).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No test reached saturation: the released bench makes at most 36
       framing errors in a run, and a mutant that reads ``errors`` without
       the flag (release 1.1's behaviour) passed every released run.
     - high
     - The saturation phase in ``eco/tb.patch`` drives real errors, so it
       also runs on netlists, and checks after each error from 65,533.
     - The phase fails on the released RTL at error 65,536
   * - R2
     - The new flop enters after scan stitching, and the shift check would
       either miss it (left off the chains) or fail on its length and
       polarity.
     - medium
     - As E3.
     - As E3
   * - R3
     - The specification named only the flag-to-read-data crossing as new
       timing; the flag's own D input, ``tile_drop`` ANDed with a full
       count, is the path that matters, since ``tile_drop`` is the thinnest
       path outside the lanes (+54.6 ps into the count at 800 ps).
     - low
     - The ECO times every path through new logic, the flag's D included,
       and the run record gives the worst of them.
     - Run eco-1
   * - R4
     - The interface's collision table said that two close errors raise
       ``ERRORS`` by two, which is false from 65,534 on.
     - low
     - The row says "by two, up to 65,535".
     - Interface specification, section Collisions

Spare-cell base review
----------------------

The plan for release 2.0, a full-layer spin of both grades with spare cells
for later metal-only fixes and with release 1.2's change in the RTL, got a
reading review across the clock tree, scan, repair and recovery, the
sign-off checks and a later metal-only fix under a frozen base, against the
records of releases 1.1 and 1.2. Nothing was run in that review; its figures
were derived from those records. The last column names the test or run that
now covers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan gave each cluster one buffer. Release 1.2's one register
       change beside ``u_csr`` needed 5 and 30 hold buffers at the count
       copies ``error_copy`` and ``done_copy`` (the thinnest hold of the
       block) and 83 and 77 branch buffers. At a 20 um pitch about seven
       clusters reach the control corner, so hold repair of a metal-only
       fix there would run out after about seven endpoints.
     - high
     - Three small buffers and one strong buffer a cluster, the pitch halved
       beside ``u_csr`` and the loader, and the counts sized from release
       1.2's record.
     - The spare counts by region and within 20 and 40 um of the control
       registers (``make spare-figures``), run spares-1, and the metal-only
       ECO of release 2.1 judged with ``base_layers`` kept, run metal-eco-1
   * - B2
     - The plan closed the base with release 1.1's 15 ps recovery band. A
       metal-only fix can neither put back a faster Vt nor resize a cell,
       and release 1.2's first attempt left +8.7 ps and +0.7 ps in the
       router's timer where one net gained a branch.
     - medium
     - Recovery stops at 30 ps in the router's timer, each cluster holds LVT
       twins of a buffer and of the NAND, and the leakage cost is reported.
     - Setup at sign-off and TT leakage before and after recovery of both
       grades beside release 1.1's, run spares-1
   * - B3
     - The plan left spare flops off the chains with SE tied. Using one
       later would rewire SI and SE, lengthen a chain and flip its polarity,
       so the SoC's patterns would be made again after every fix, and the
       floorplan and scan check, which requires every scan flop on a chain,
       would fail on the placed base.
     - medium
     - Spare flops are made before the stitch step and stitched into their
       clock's free-tree run, with SE on the scan-enable tree and only D
       tied, so a fix rewires D and the output load alone.
     - The scan shift through all eight chains, and the floorplan and scan
       check unchanged
   * - B4
     - The plan kept clusters out of the pin channels. The channels between
       the south macros are about 84 um tall strips of cells, so a register
       at a channel's south end would be 27 to 60 um from a cluster, while
       the record only reported the largest distance.
     - medium
     - A line of clusters along the middle of each channel, clear of the pin
       rows, and the largest register-to-cluster distance a pass-or-fail item
       of the spare check.
     - ``make check-spares`` on both grades' routed and placed layouts, and
       its bad case without one channel's clusters

The review found sound: spare gates left alone by repair and recovery, which
swaps only LVT and SLVT cells; spare flops on no timed path; a spare flop
that is a tree sink from the base adds no sink when used; about a thousand
RVT cells moving the Vt mix by under a point; the outline, pins and supply
shapes untouched.

Review of the built base
~~~~~~~~~~~~~~~~~~~~~~~~

The spare step, the changed stitch, tree and recovery scripts and a first
built base of the 1.125 GHz grade were then given, with the statement of work
alone, to a reviewer who had no part in them. It read the scripts and the
layout's reports and ran its own queries on the databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stock steps before the stitch skip their own global placement when
       every pin is placed, so the stitch ordered flops that all still sat at
       the origin (as in releases 1.0 to 1.1), and the spares would be laid
       out against a placement that was then thrown away.
     - high
     - The layout runs the stock global placement in full first; the spares
       and the stitch follow it, and only repair and detailed placement come
       after.
     - Run spares-1: chain hops and the spares' places on the placed layout
   * - S2
     - The tree hung a memory on the leaf buffer nearest its pin, which
       could be a leaf of spare flops alone in an empty row, clocked early:
       91.6 ps of skew in a trial build.
     - high
     - Leaves whose only flops are spares are passed over when the memories
       are hung on the tree.
     - ``make check-clocks`` on both grades
   * - S3
     - The chain hops to spare flops are long (up to 188 um in the trial
       build), and all core spare flops fall on chains 6 and 7 (52 and 10 of
       them at 1.125 GHz in release 2.0), since the stitch takes them as one
       free-tree run.
     - low
     - Not fixed: shift runs at 5 ns, and both modes close hold.
     - Open weakness, listed in the README
   * - S4
     - Spare flops are not marked dont-touch (the tree must take them as
       sinks), so repair could resize them.
     - low
     - The spare check requires every spare unsized against the map.
     - ``make check-spares``: no spare was resized
   * - S5
     - Whether the clusters within reach of the control registers hold one
       change of release 1.2's size was not measured.
     - medium
     - The figures count the spares within 20 and 40 um of the control
       registers.
     - ``make spare-figures``, run spares-1
   * - S6
     - The reach item measures to the cluster's box, not to a cell in it.
     - low
     - Kept: a cluster's box is about 4 um wide, and the record gives the
       figure as measured.
     - ``make check-spares``
   * - S7
     - Repair warned about the 124 tie outputs of the spares, which it left
       unbuffered because they hold many pins.
     - low
     - Expected: the tie nets are marked dont-touch on purpose.
     - The spare check's tie item
   * - S8
     - A 30 ps band is a ceiling on what recovery spends, not a floor on
       slack: the record must give setup before recovery too.
     - low
     - The run record gives setup and leakage before and after recovery.
     - Run spares-1
   * - S9
     - Equivalence, the scan shift and sign-off's fault checks must hold
       with the spare registers, which have no RTL counterpart.
     - medium
     - Equivalence of the placed netlist, the scan shift through every
       chain, and sign-off on both grades.
     - ``make equiv-placed``, ``make scan-sim`` and the sign-off runs of
       release 2.0

Metal-only ECO review
---------------------

The plan for release 2.1, ``CTRL.HALT_ON_ERROR`` built from the spare cells
of release 2.0 by a metal-only ECO, got a reading review across the register
and loader RTL, the crossing, the bench, scan, the held-wire routing and the
sign-off's frozen and equivalence checks, against the records of release
1.2's ECO and of the spare base. Nothing was run in that review. The last
column names the test or run that now covers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan stopped new tiles only by clearing ``ENABLE`` in ``u_csr``.
       At an early ``pix_tlast`` taken at edge E the loader raises
       ``pix_tready`` at E+1 to E+3 and takes the next beat one cycle later
       as a first beat, while ``IRQ_STATUS.ERROR`` is set at E+2 or E+3 and
       ``ENABLE`` falls at E+4 or E+5. With input waiting, the tile behind
       every early-last error would load.
     - high
     - The loader also holds first beats: its first-beat room is ANDed with
       NOT (HALT_ON_ERROR AND (``tile_drop`` OR a ``clk_core`` halt flag)),
       the flag set by a drop under the halt and cleared once ``ENABLE`` is
       seen low, on a loader-side spare flop. The ``pix_tready`` cone is
       closed at both grades, with an LVT NAND twin on the drop's path.
     - The framing run's halt phase (a good tile directly behind a one-beat
       error tile is not taken until ``ENABLE`` is set again), and sign-off
       setup of both ECO levels, run metal-eco-1
   * - M2
     - The registers run writes ``0xFFFF_FFFE`` and then ``0xFFFF_FFFF`` to
       ``CTRL``, which leaves HALT_ON_ERROR and ``ENABLE`` set. Its
       interrupt step then queues an error beat, ``ENABLE`` is cleared, the
       W1C of ERROR does not restore it, and the following tile never gets a
       beat, so the run would end at its watchdog.
     - high
     - After the field checks the bench patch writes ``CTRL`` to 1, so the
       rest of each run keeps release 2.0's expectations.
     - All twelve runs on the patched RTL and in the sign-off's bench and
       gate-level runs of both ECO levels, run metal-eco-1
   * - M3
     - Release 1.2's routing rounds take up held nets that block a new pin
       or surround a violation, and its hold round adds more (24 and 9 such
       nets, one a clock leaf, in run eco-1). A bound that counts only the
       patch's nets would fail, and a rerouted net on the thin hold of the
       count copies would not show in a slack report of new paths.
     - medium
     - The ECO lists every net routed beyond the patch, the wiring
       comparison accepts only the patch's nets and those, the bound is
       their sum with eco-1's allowance, insertion and port hold are issued
       again if a clock net moves, and slack is reported through every
       rerouted net.
     - ``make ECO=1 check-wiring`` with its list, and ``make ECO=1
       eco-slack`` on both grades, run metal-eco-1

Compact derivative review
-------------------------

The plan for release 3.0, both grades laid out again in a 3:2 outline of at
most 24,500 um2, got a reading review against the budgets and limits, with
the floorplan, grid and spare records of releases 2.0 and 2.1. Nothing was
run in that review; its figures came from those records. The last column
names the test or run that now covers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan sized the compact core at 65 % starting utilization, while
       the floorplan step stops when the netlist does not fill the core to
       52 % within one point, and the floorplan and utilization checks in CI
       hold the same figure. The compact floorplan would fail at its first
       run at 65.1 %.
     - high
     - The 65 % is the compact levels' own outline rule, stated in the
       specification with its reason. The floorplan step and both checks take
       the rule of the outline that they judge, on the area that synthesis
       reports, and the full-size levels keep 52 %.
     - ``make check-floorplan`` on both compact levels at 65 % and on the
       full-size 1.125 GHz grade at 52 % in CI, and ``make
       check-outline-rules``, where each rule's floorplan and utilization
       checks reject the other outline
   * - C2
     - The banks stand upright, so the band above them is 37.6 um high in any
       arrangement that keeps them south, under the floorplan's 40 um floor.
       The census, lanes, select stage and scheduler would fill about 69 % of
       it against 45 % in release 2.0, with the median and output logic
       spilling in from 10 um pin channels.
     - high
     - Each region's cell area is budgeted from release 2.0's routed
       placement, no region planned above the placement density (0.70), the
       band's floor set at 36 um, and what does not fit the band or the east
       pin channel is planned into the bank channels. Two arrangements were
       laid out to global route at both grades before one was chosen.
     - ``make region-areas`` at placement (it rejects release 2.0's regions
       as the compact budget), and overflow and setup at SS at global route
       for both grades in each arrangement, run compact-1
   * - C3
     - The plan spread the ``clk_core`` spare flops over all eight chains,
       which puts ``clk_core`` flops on the ``clk_ctrl`` chain 0, and
       stitching by place could drop a free-tree spare flop inside a gated
       run, adding two branch crossings and their hold buffers.
     - high
     - Chain 0 keeps ``clk_ctrl`` and its spares. The ``clk_core`` spares go
       over chains 1 to 7, counts within one, each at a branch change or in
       a run of ungated flops, with no hop to or from a spare longer than its
       chain's longest functional hop.
     - ``make check-spares-placed`` with its chain rules, which reject release
       2.0's chains and the bunched case of
       ``tests/cases/scan_spares_bunched.py``; the scan shift through all
       eight chains; hold buffers on scan hops beside release 2.0's, run
       compact-1
   * - C4
     - The plan added the three halt orders as new runs of the bench, which
       already has the twelve runs that the sign-off allows, and a second
       bench counts there only outside a release.
     - medium
     - The orders are a second bench of the same top, listed for the
       sign-off as its extra bench and also run by the project's own check
       in CI and in the release command.
     - ``make halt-bench`` in the CI log and the release run, and ``make
       halt-bench-case``, where every run fails on a loader that lets a
       first beat through during a halt

Compact layout review
---------------------

The change as built (the specification's section *Compact outline (release
3.0)*) got a second reading review, given only the statement of work and
that section. Nothing was run in it. Rows C5 to C13 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C5
     - The statement of work fixes the outline at RTL freeze from 52 %
       starting utilization; the compact core fails a 52 % check by 13
       points, while the section said that every target stays.
     - high
     - None to the design: the 52 % is the full-size outline's rule, and the
       locked die goal of 30,273 um2 still holds. The compact levels add
       their own die goal of 24,500 um2 and their own rule, as row C1
       decided. The section's figure for a 52 % core was corrected to about
       29,900 um2.
     - Sign-off's die goal on both compact levels, and row C1's tests
   * - C6
     - Applying 65 % to the 1.25 GHz netlist (14,810.9 um2) would give
       another outline (189.162 x 127.44 um).
     - medium
     - The outline is derived once from the 1.125 GHz netlist and fixed in
       the settings; each grade's own netlist is held in it within one
       point (65.1 % and 65.3 %). The section now says so.
     - ``make check-floorplan`` at both grades
   * - C7
     - The east pin channel holds 113 whole sites between the halos, 525.6
       um2 of rows, so its budget of 370 um2 was 70.4 %.
     - medium
     - The east budget is 345 um2 and the channel of banks 2 and 3 takes
       25 um2 more of the median.
     - ``make region-areas``
   * - C8
     - A netlist at 66 % passes the outline rule but would push the west and
       east regions over 70 % if the regions grew with it.
     - low
     - None: the RTL is locked at release 2.1, so the netlist cannot grow
       without a new review, and each placement is judged by row C9's check.
     - ``make region-areas`` at every placement
   * - C9
     - ``region_areas.py`` failed only on a budget over the density, so a
       region placed at 80 % would pass.
     - medium
     - It also fails on a placed cell area over the density.
     - ``make region-areas`` in CI at both grades
   * - C10
     - A chain of a few large gated runs offers too few legal places for its
       share of spare flops within its longest functional hop.
     - medium
     - The stitch shares the spares by least detour over all seven chains
       with the counts within one and keeps each chain's longest hop
       functional; it stops with an error if no placing exists. Hold on the
       new hops is repaired and counted.
     - The stitch at both grades and ``make check-spares-placed``; hold
       buffers on scan hops, run compact-1
   * - C11
     - Spares shared out before the cut could end on another chain after the
       re-cut and break the counts.
     - low
     - The chains are cut at the lengths for which the spares were shared,
       and the spare check judges the chains as stitched.
     - ``make check-spares-placed``
   * - C12
     - Pins mapped by place could fall beside the vector stores.
     - low
     - None needed: the east pins are mapped from release 2.0's span above
       its stores onto the span above the compact stores.
     - ``make check-floorplan`` (vector pins above the vector stores)
   * - C13
     - A strap at the 1.9 um grid halo could part-overlap a rail end and
       leave a via with too little enclosure, and a rail check that only
       reports would pass a repeat of release 2.0's fault.
     - low
     - The rail check fails above 5.4 um, and the routed layout is judged by
       sign-off's DRC.
     - ``make check-rails``, and sign-off's drc on both compact levels

Power recovery review
---------------------

The plan for release 3.1, a clock gate in front of each memory, got a reading
review against operation, limits, mode changes and budgets, with the memory
abstracts and models, the ASAP7 clock-gate tables, the memory wrappers and
enable sources in the RTL, the clock-tree hook and release 3.0's records.
Nothing was built or run in that review, and its delays are Liberty table
figures. The last column names the test or run that now covers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan put ``ofu_clock_gate``, the smallest gate cell, in front of
       each macro. At SS that cell takes about 196 ps and gives about 385 ps
       of slew into the 25 fF clock pin (the abstract allows 227 ps), so
       behind the present leaf buffer the macro pin would move about 168 ps
       later: insertion about 475 ps and skew about 234 ps at 1.25 GHz, and
       about 69 ps more hold on each of the 848 macro inputs at FF. The
       clock-tree hook would also stop (``FLW 941``), as it hangs each
       macro clock pin back on a leaf of the pin's old net, which would now
       be the gate's output.
     - high
     - ``ofu_clock_gate`` takes a drive parameter and a memory gate is
       ``ICGx8DC``. The gate takes the place of the macro's leaf buffer: the
       hook moves the gate's clock input instead of the macro pin, and the
       gate drives the macro alone. Its delay at SS may exceed the replaced
       leaf buffer's by at most 14 ps.
     - ``make check-memory-gates`` and ``make check-clocks`` at both
       grades; sign-off's electrical and clock checks; macro-input hold
       buffers beside release 3.0's, run power-1
   * - P2
     - A bound of 2 % on the standard cells' power leaves nothing for the
       gates: the same RTL moved that power by +0.4 % and -1.9 % between
       releases 2.0 and 3.0.
     - medium
     - At most 3 % over release 3.0's 15.86 and 17.61 mW (16.34 and 18.14
       mW): 2 % of layout noise and 1 % for the gates and their enables.
     - ``make power-report`` with the bound, and ``make power-report-case``
       (a figure above the bound fails)
   * - P3
     - A 1.25 GHz goal of 56.0 mW is 14.8 % below 65.72 mW, not 15 %.
     - low
     - 55.8 mW. The clock energy per macro at 1.25 GHz is 3.36 mW.
     - Sign-off's ``power_mw`` goal of ``amber_ofu_lp_1250``
   * - P4
     - The plan said that a macro is never enabled during reset. Reset acts
       synchronously, so in the first cycle of a core reset mid-traffic the
       registers that drive the enables (the level-0 write flag of
       ``u_vec_store0``, a bank read flag) still hold their old values and an
       enable can be high. A rule or proof with that claim fails on the RTL.
     - medium
     - The specification decides that a memory gate stays shut in reset, with
       the reason, and claims nothing about the enables in a reset's first
       cycle.
     - The memory gates' unit proof, which assumes nothing about reset;
       the locked bench's reset runs

Power recovery layout review
----------------------------

The change as built (the specification's sections *Clock gating and scan*
and *Memory clock gates (release 3.1)*, the interface notes' section
*Memory clocks (release 3.1)*, the RTL change and the clock-tree hook) got a
second review, given only the statement of work and those. It read the RTL
gate by gate against release 3.0's, ran six runs of the bench, and read the
sign-off and memory-gate reports of the first layout with every gate. It
found no register that changes value in any cycle, reset cycles included,
and no read data used from a cycle without a read. Rows P5 to P8 are its
findings, all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P5
     - The specification said that a memory gate's enable has most of a
       cycle of setup because its clock comes from above the leaf buffer.
       That clock arrives earlier than the enable's launch clock, so setup
       loses the leaf delay: the current stores' enables had 33.0 and
       42.5 ps at SS at 1.125 GHz.
     - low
     - The section now says that setup loses the leaf delay and hold gains
       it, and that the current stores' enables are the tightest.
     - ``make check-memory-gates`` (clock-gating setup and hold of every
       memory gate at SS and FF), sign-off's slack check
   * - P6
     - The rule "a gate in front of registers without a reset stays shut in
       reset" is false: such a gate passes its own enable in reset, and
       older gates that open in reset clock registers without a reset.
     - low
     - Reworded: the new gates in front of registers without a reset have
       their reset input tied low and pass only their own enable, so those
       registers load in exactly the cycles in which they loaded before.
     - The locked bench's reset runs; equivalence of the netlist with the
       RTL
   * - P7
     - The interface notes pointed to memory clock arrivals in the
       integration notes, which had no release 3.1 section.
     - low
     - The integration notes give release 3.1's insertion, skew and memory
       gates.
     - Run record power-1
   * - P8
     - The register table gave 8 flops behind ``u_descriptor_gate``, which
       clocks 34, and the other gates also clock registers beyond the
       groups listed, so the saving rests on the listed groups only.
     - low
     - The table names the listed registers, and the text names the others
       and says that the saving leaves them out.
     - ``make enable-shares``; sign-off's power figure, which counts every
       register

Margin and area recovery review
-------------------------------

The plan for release 3.2, a respin of both grades of release 3.1 to win back
setup margin, hold-buffer area and spare reach, got a reading review against
the budgets and limits and against ordinary operation, reset and scan shift,
with release 3.1's RTL, flow settings, clock-tree hook, spare step, run
records and the memory abstracts. Nothing was built or run in that review;
its figures are arithmetic on the records. The last column names what now
covers each row (run respin-1 holds the figures).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan would have lowered the repair's 18 ps hold margin to the
       change between repair and sign-off (about 5 ps). Endpoint by
       endpoint the router's timer read hold up to 10.9 ps more optimistic
       than sign-off in run margin-1, so about 8 ps of margin leaves the
       most optimistic endpoints near -2.9 ps at FF, and the worst hold
       endpoint at 1.25 GHz is a memory pin.
     - high
     - The margin stays at 18 ps unless the spread, measured endpoint by
       endpoint on the new layouts in both modes with the memory pins,
       supports less with a guard. Release 3.1's layouts gave up to
       14.4 ps, so it stays. The memory-input buffers come down through the
       clock plan and the forks instead.
     - ``make timer-spread``; sign-off's hold at FF in both modes at both
       grades
   * - H2
     - The +25 ps setup target rested on recovery's 30 ps band, judged in
       the router's timer, which read setup up to 12.2 ps (margin-1) and, on
       release 3.1's layouts, up to 23.1 ps optimistic. Release 3.1 went from
       +82.4 ps at global route to +14.6 ps at sign-off with the band kept.
     - high
     - The band is set from the measured optimism, 25 + 23.1 ps, rounded
       up to 50 ps, and repair works to 30 ps so that paths under the band
       keep their margin.
     - ``make stage-cone``; ``make timer-spread``; sign-off's setup at SS
       at both grades
   * - H3
     - The plan fixed ``tile_active``'s fan-out in the RTL. The same RTL at
       800 ps has none of these paths among its ten worst, and the slow
       cells are RVT gates on small loads, so the cause is in the layout
       (recovery and the extraction, by the cone's slack by stage). An RTL
       change would also redraw the mutants, as release 3.1's did.
     - medium
     - The cone is closed in the layout, by the recovery band. The RTL
       changes only if a path still misses, with that path as the reason.
     - ``make stage-cone``; sign-off's setup at SS at both grades
   * - H4
     - The plan moved each memory's clock against its own launchers by where
       its gate hangs. Release 3.0's offset needs about 12.5 ps at FF (about
       21 ps at SS), the gates' enables and ``u_cur_store0``'s address had
       only 7 to 8 ps above +25 ps at SS, one tree stage is 47 to 61 ps,
       and the bank pairs share their write data while the loader's address
       reaches all four banks.
     - medium
     - Each memory's clock is planned per grade against the launchers of
       its pins, with steps finer than a stage (the gate's Vt flavor, then
       the net one stage up), under a setup guard at its pins and enable;
       hold delay stands before the forks into two memories.
     - Hold buffers per memory and by cause, setup at the macro pins and
       the gates' enables (``make memory-clock-plan``), at both grades
   * - H5
     - No port input can fire the loader's pair-count or high-pending
       assertions, the bank-grant assertion depends on the scheduler, and a
       reset-seen flag in the RTL would become a real scan flop. For mutant
       112, a bench assertion on the row restart neither completes the unit
       proof nor kills the mutant.
     - medium
     - The reset-seen flag stays in the testbench, and each assertion is
       shown firing on a forced grant or a mutated copy of the RTL. The row
       restart is proved on the loader and decimator together, then assumed
       in the decimator's proof with reset free and ``scan_en`` low, which
       must fail on a bad variant.
     - The loader assertion case in CI; ``make mutant-proofs``

Margin and area recovery layout review
--------------------------------------

The change as first built (the specification's section *Margin and area
recovery (release 3.2)*, the clock-tree hook, recovery, the flow settings,
the spare step and check, and run respin-1's diagnosis) got a second review,
given only the statement of work and those, with read-only access to the
layouts of attempt 3 of run respin-1. It recomputed the hold buffers by
cause and by memory, the memory clock offsets, setup at the memory pins and
the gates' enables, insertion, skew, the Vt mix and the spare figures from
those layouts in the router's timer. Rows H6 to H12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H6
     - The 1.25 GHz layout had 2,573 hold buffers (limit 2,332) and 961 on
       the memory inputs (limit 847): banks 0 and 1 hung on one net and
       came 10.4 and 10.2 ps after their launchers at FF even in SLVT, and
       no make target held the counts to their limits.
     - high
     - One memory gate a net, the driver's flavor as a further step, and
       the earliest clock that keeps the setup guard and comes at most 8 ps
       before the launchers (attempts 4 and 5): 2,235 and 623.
       ``make check-hold-buffers`` holds both counts at each grade and
       fails with limits one below the block's own.
     - ``make check-hold-buffers`` at both grades
   * - H7
     - A repair margin of 30 ps rests on the 4.8 ps of optimism near the
       worst paths, which holds at 1.25 GHz only; at 1.125 GHz it is
       21.0 ps, so a path left at 30 ps could read 9 ps at sign-off.
     - medium
     - The margin is set per grade: 50 ps at 1.125 GHz and 30 ps at
       1.25 GHz, each 25 ps plus the grade's optimism near the worst paths.
     - Sign-off's setup at SS at both grades; ``make timer-spread``
   * - H8
     - Recovery kept a hold band of 12 ps while the measured hold optimism
       reached 14.4 ps, and the specification argued from the repair's
       18 ps, though the routed blocks read about 11 ps in the router.
     - medium
     - Recovery's hold band is 15 ps, and the specification argues from the
       optimism near the worst endpoints (8.7 ps) and the routed slacks.
     - Sign-off's hold at FF in both modes at both grades;
       ``make timer-spread``
   * - H9
     - The clock plan kept ``u_cur_store1`` in RVT with 43.6 ps of setup,
       under its 50 ps guard, without a message.
     - low
     - The plan prefers trials that keep the guard, warns (``FLW 944``)
       when none does, and marks such a row in ``memory_clock_plan.tsv``.
     - The tree stage's log and the plan table at both grades
   * - H10
     - The move one tree stage up did not count the gates already on that
       net.
     - low
     - A net with a memory gate is no longer a trial for another, and the
       counts follow the move.
     - The plan table at both grades
   * - H11
     - The spare plan lists only placed clusters, so "intended but
       missing" cannot fire for a point that got no cluster, and the log's
       shift figure is measured to the cluster's box.
     - low
     - None beyond the documents: a cluster is placed only at a spot whose
       centre lies within the 10 um shift limit of its point, or the step
       stops, and the points that take no cluster (over a memory, inside a
       channel) are counted by kind in the step's log.
     - The spare step's log; ``make check-spares``
   * - H12
     - The documents disagreed with the scripts: the band was given as
       30 ps in one comment, the specification allowed two gates a net, the
       run record had no attempts, and the spares' share was counted against
       the globally placed cells.
     - low
     - Fixed in the flow settings, the specification and run respin-1,
       which counts the share against the final cells.
     - Run respin-1

Specification's outline review
------------------------------

The proposal for release 4.0, release 3.2's RTL laid out at both grades in
the specification's outline, got a reading review against ordinary operation,
both grades, both outlines built from one commit, and the budgets. It read
release 3.2's flow settings, make targets, own checks and run records, and
release 2.0's records in the same outline. Nothing was built or run in that
review, and the figures marked as estimates are arithmetic on the records.
The last column names the test that covers each row once the layouts exist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The proposal asked for at least 10 ps of port hold at FF, but nothing
       reached or judged it. At 1.125 GHz in this outline releases 1.0, 2.0
       and 2.1 left 8.4, 7.4 and 8.1 ps at ``scan_in`` with the same 18 ps
       hold margin, and release 3.2 left 8.4 ps. ``make port-hold`` only
       prints a table from the router's extraction, which reads hold up to
       11.0 ps more optimistic than sign-off.
     - high
     - The repair gets a hold target of its own on the paths from and to
       the ports. A project check judges each port group against 10 ps by
       sign-off's parasitics and is seen failing on a layout that misses
       it.
     - ``make check-port-hold`` at both grades in the release run
   * - F2
     - The proposal set settings again by grade and let release 3.2's sign-off
       stand for the compact levels. Every layout stage stamps the whole of
       the flow settings, and the repair's setup margin is keyed by the
       period alone. This outline's recorded setup optimism reaches 9.9 ps
       at 1.25 GHz (run grade1250-2), and 25 + 9.9 ps is more than the
       30 ps margin, so a change by grade would move ``amber_ofu_lp_1250``,
       which has 0.04 mW left under its standard-cell bound. The design is
       signed off only by one run that passes at every level.
     - high
     - Every setting that release 4.0 sets again is keyed by outline, the
       compact levels' stamps and final DEFs are checked unchanged, and the
       release run signs off all four levels.
     - ``make check-compact-digests`` and four SIGNOFF PASS in one release
       run
   * - F3
     - The own checks took their limits by grade, so release 3.2's
       hold-buffer limits (2,397 and 894, 2,332 and 847) and standard-cell
       bounds (15.39 and 16.96 mW) would judge the full-outline levels. At
       1.25 GHz the outline's 7 % more hold buffers gives about 2,400
       (estimate), which the proposal allows and the check rejects. At
       1.125 GHz a count between 2,074 and 2,397 misses the proposal and still
       passes.
     - medium
     - The checks take their limits by level, and each is seen failing on
       a bad case at the new limits.
     - ``make check-hold-buffers``, ``make power-report`` with
       ``make power-report-case`` and ``make check-memory-gates``, each with
       its bad cases at the new per-level limits, in CI and the release run
   * - F4
     - The memory-input limits came from the compact outline and were too
       loose, and the clock plan's fallback only warned. Release 2.0 had 615
       and 870 memory-input buffers in this outline and release 3.2's plan
       gave 424 and 623, so a limit of 894 lets 470 more through. A memory
       with no trial that keeps the 50 ps guard raised a warning and passed.
       The 1.25 GHz power goal of 51.1 mW was 2.09 % above release 3.2.
     - medium
     - At most 530 and 779 buffers on the memory inputs (release 3.2's
       plus 25 %, below release 2.0's). A plan that misses its guard fails
       the plan's check, and the goal becomes 51.0 mW.
     - ``make check-hold-buffers``, ``make check-memory-plan`` (which
       fails a memory whose plan row falls short of its guard) and
       sign-off's power goal of 51.0 mW
   * - F5
     - The proposal kept a carried setting where it still covered 25 ps plus
       the optimism, which is a setup rule, and gave two settings the wrong
       origin. An 18 ps hold margin never covers 25 ps. Read as "near the
       worst", the rule allows about 10 ps, which left scan-in pins at
       +1.9 ps in run margin-1, while endpoints read up to 11.0 ps
       optimistic. The 18 ps margin was set in this outline in release 1.1,
       and the 8 ps early limit came from run respin-1's attempts.
     - medium
     - Separate rules. A setup setting is at least 25 ps plus the largest
       setup optimism among the endpoints that repair and recovery reach,
       and a hold setting at least the largest hold optimism at any
       endpoint plus a guard. The origins are corrected.
     - ``make timer-spread`` on both new layouts, and sign-off's hold at FF
       in both modes

The review also worked through, and found sound, the die (30,272.6 um2),
the band of 52.2 um above the banks and the pin channels, the arithmetic of
the power goals and standard-cell bounds and the differences between the
outlines, release 2.0's figures as the proposal quotes them, release 3.2's port
hold, tile time and DEF digests, the abstract reference, the spare step's
minimum of 14 clusters in both outlines, and the full level's sign-off feed
and placement under the 52 % rule in CI. It did not check the 1.25 GHz
netlist against the 52 % rule in this outline, IR drop, insertion and skew
in this outline, whether the GDS stream repeats byte for byte, release
2.0's split between memory and cell power, or CI's time with the full
levels added.

Specification's outline flow review
-----------------------------------

The flow changes of release 4.0 as first built (the memory clock plan's
trials on a clock buffer of the gate's own, the port hold target of the
hold repair, the fork loop's check after each buffer, and the settings set
again from the timer spread) got a second review, given only the statement
of work, a description of the change and its diff. It read the changed flow
files and tried the commands' behaviour on a small netlist in the open
timer, not in the router, and built nothing. Rows F6 to F17 are its
findings, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - The fork loop removes a buffer by the name that the insertion
       returned. In the open timer the insertion returns an object without
       a name, and a name that matches nothing makes the removal take out
       every buffer. The removal also keeps the net made by the insertion,
       so the write-data bit's own net name is lost.
     - high
     - In the router the insertion returns the database instance, whose
       name carries the counter that the router appends, and removing it
       by that name took out exactly one buffer (a trial on release 3.2's
       database). The stage now stops with FLW 947 if no instance has that
       name. The lost net name stays, since no check reads it. No layout of
       this release removes a fork buffer.
     - Run outline-1: the fork log line of each level, and the compact
       DEF digests
   * - F7
     - Restoring the lowered port delays can leave them lowered. With
       ``-add_delay`` the timer keeps the smaller of two minimum delays, so
       the lowered value would pass into every later constraint file.
     - high
     - The tree stage writes the constraints out before the lowering and
       after the restore and stops with FLW 946 if they differ. With the
       project's constraints they are equal at both grades. A copy of the
       functional constraints with ``-add_delay`` on the pixel inputs'
       minimum delay stopped the stage with FLW 946, as it must.
     - The FLW 946 comparison in every full-outline build, and the bad
       copy's run in run outline-1
   * - F8
     - Reading the constraints as text skips a minimum delay written with
       a variable or an expression, or split over lines, and the log still
       says that the delays were lowered.
     - medium
     - The stage counts the constraints it lowered (12 at both grades) and
       stops with FLW 945 if it finds none. A form that the reading skips
       keeps its ports at the plain margin, and ``make check-port-hold``
       then judges them. Recording the calls as the constraints are read
       would be stronger and is not done.
     - The count in the tree stage's log, and ``make check-port-hold``
   * - F9
     - The extra target does not follow the rule of the other settings. A
       5 ps guard over the 8.2 ps that sign-off read at ``scan_in`` at
       1.25 GHz asks for about 7 ps there, and 1.125 GHz needed none, while
       every port group pays for it in hold buffers.
     - medium
     - Kept at 3 and 5 ps, because each picosecond costs 20 to 50 hold
       buffers and 1.125 GHz has 128 left under its limit. The released
       layouts give 13.5 and 12.9 ps at ``scan_in``, the smallest group,
       3.5 and 2.9 ps above the 10 ps. The extra is not applied by group.
     - ``make check-port-hold`` at both grades in the release run
   * - F10
     - The extra is applied on the placement estimate, before the loss, and
       leakage recovery may take a port path down to its floor.
     - medium
     - Measured stage by stage in the router's timer (run outline-1): the
       smallest ``scan_in`` hold read 22.1, 19.8, 13.1 and 13.1 ps after the
       tree, at global route, routed and after recovery at 1.125 GHz, and
       27.7, 20.3, 11.1 and 11.1 ps at 1.25 GHz. Recovery took nothing from
       the ports, and most of the loss comes in detailed routing, which no
       repair before it sees. A repair on the routed block is not done.
     - The stage table in run outline-1, and ``make check-port-hold``
   * - F11
     - The tree stage reads the functional constraints only, so the shift
       mode's port hold is not repaired on its own.
     - medium
     - Not changed. The shift mode's minimum port delays (0 ps from the
       mean clock arrival) and hold uncertainty equal the functional mode's, and
       every port group gave the same figure in both modes at both grades.
     - The shift rows of ``make check-port-hold``
   * - F12
     - A branch buffer is not counted against the net it hangs from, so
       several can share one upper net, and a memory planned earlier keeps
       the figures written when it was chosen while later branches load its
       net.
     - medium
     - Not changed. At 1.25 GHz banks 0 and 1 hang from one net and the
       vector stores from another. Each memory's clock against its
       launchers is measured again on the routed block with sign-off's
       parasitics: from -14.1 to +2.7 ps against their launchers' median
       at FF at 1.125 GHz and from -11.7 to +5.8 ps at 1.25 GHz. Five
       memories sit further ahead than the plan's 8 ps early limit, which
       the plan reads on the placement estimate. Hold and the skew limit
       are met.
     - ``make memory-clock-plan`` with every sign-off, and the hold
       buffers per memory
   * - F13
     - The compact levels were claimed unchanged without a run, and the
       branch and port settings could reach them from the shell.
     - medium
     - The compact outline sets both to nothing in the settings. Both
       compact levels were rebuilt with every change, and their final DEFs
       equal release 3.2's.
     - ``make check-compact-digests`` in the release run
   * - F14
     - The extra also reaches ``scan_en`` and the resets.
     - low
     - Not changed. The resets' hold paths are false, and ``scan_en``
       keeps 72 ps or more.
     - The ``scan_en`` row of ``make check-port-hold``
   * - F15
     - The branch buffer is placed on top of its gate, and its new clock
       net has no routing rule of the tree's.
     - low
     - Detailed placement after the plan moves it to a legal site, and the
       spare check finds every spare where its map puts it. The net is a
       few microns long.
     - ``make check-spares`` and sign-off's clock slew
   * - F16
     - Recovery's hold band was keyed on the grade's name, where the other
       settings use the period.
     - low
     - It is keyed on the period, like the repair's margins.
     - The first lines of each level's recovery report
   * - F17
     - Recovery finds a branch buffer by its name, and the plan file does
       not record it.
     - low
     - Not changed. The tree stage's log names each branch, its master and
       its upper net.
     - The tree stage's log

Halt and scan enable review (release 4.1)
-----------------------------------------

The change of release 4.1 as first built (the halt flag cleared by
HALT_ON_ERROR low, ``scan_en`` left switching in the shift mode, a memory
planned again after a first setup repair, and a margin on spare flops' scan
hops) got a review given only the statement of work and the change's diffs.
It simulated the halt cases on copies of the RTL and of the halt bench, with
a check of the interface's rule taken word for word, and read the rest. It
laid nothing out and ran no sign-off. Rows G1 to G18 are its findings, with
what was done about each. Two flow changes came after the review, from the
first layouts, and were not reviewed: a branch buffer counts as a memory
gate on its net, and the second plan also tries branch buffers from the
gate's own net.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A drop with HALT_ON_ERROR set, ``CTRL`` = 1 taken at E+1 to E+3,
       the tile behind taken, then ``CTRL`` = 3 while ERROR is still set:
       the new flag is already clear, ENABLE falls only at the next
       ``clk_ctrl`` edge, and a first beat is taken two core edges after
       the write (28 of 56 trials; never with the old flag).
     - high
     - The ENABLE override in ``u_csr`` reads HALT_ON_ERROR as written at
       that edge, so ``CTRL`` = 3 while ERROR is set keeps ENABLE low from
       that edge.
     - Halt bench run ``rearm_after_window`` and
       ``make halt-bench-override-case``
   * - G2
     - ``CTRL`` = 0 and then ``CTRL`` = 3 while ERROR is set let one first
       beat through with the old RTL too. The write-order table documented
       it; the interface's rule forbids it.
     - medium
     - Closed by G1's fix. The table's row now says ENABLE is low from the
       write on.
     - Halt bench run ``ctrl_while_error``
   * - G3
     - The new rule stood in the column of release 2.1, and the interface
       and integration notes said the halt behaves as in release 2.1,
       while releases 2.1 to 4.0 keep the old flag and override.
     - high
     - The specification's section *Halt and scan enable (release 4.1)*
       gives both rules by release, the release 2.1 column is release
       2.1's again, and the integration notes tell a top that holds
       release 4.0 what changes.
     - Documents only
   * - G4
     - The loader's header comment still gave the old clearing rule.
     - low
     - Corrected.
     - None
   * - G5
     - The halt bench judged first beats by the specification's own flag
       model, so it passed G1.
     - medium
     - A check of the interface's rule from the ports and register writes
       alone, apart from the monitor's model.
     - Every run of the halt bench
   * - G6
     - A halt that never ends, and the other write orders against the
       table.
     - holds
     - None found in simulation. Not run: G1's order with a reset between
       the two writes.
     - Halt bench runs
   * - G7
     - With ``scan_en`` switching in the shift mode, the sign-off's
       crossing search reaches the reset pins' synchronizers there, and
       their only entry named the functional mode.
     - high
     - An entry of their own for the shift mode.
     - Sign-off's crossings check at every level
   * - G8
     - The shift mode's exception count and timed endpoints change, so the
       record's figures move.
     - expected
     - The record is written again by the development build of each level.
     - Sign-off's record check in the release run
   * - G9
     - The shift constraints and the specification said that the change
       also times the capture paths in the shift mode. The scan flops'
       data checks were timed there already.
     - low
     - Both now name only ``scan_en``'s own paths.
     - None
   * - G10
     - The integration notes said both that ``scan_en`` is 1 in shift and
       that it switches.
     - low
     - They speak of shift cycles.
     - None
   * - G11
     - ``scan_en``'s setup and hold at 5 ns, the exceptions' reasons, the
       port-hold script and the views.
     - holds
     - Read only: 2,000 ps of input delay against 5,000 ps, hold equal to
       the port-hold script's ``scan_en`` row, and the false path's reason
       now true.
     - Sign-off's timing at every level
   * - G12
     - The specification still gave the plan's old fallback, and the
       figures in the new comments had no run record.
     - medium
     - The specification's plan and scan-chain sections and its release 4.1
       section give the rules, and run relayout-1 the figures.
     - Documents only
   * - G13
     - The deferral also takes a memory that misses only the early limit,
       and misses a memory that fits only with a late clock before repair,
       which then keeps that clock.
     - low
     - The log names both limits. The second case is not changed.
     - ``make check-memory-plan`` and the hold buffers per memory
   * - G14
     - Deferred memories are planned last, after the others have taken
       the upper nets, and the plan's table mixes figures read before and
       after the first repair.
     - low
     - Not changed.
     - The hold buffers per memory
   * - G15
     - A deferred memory's clock might not return to its built state.
     - holds
     - Read: the branch buffer and its net are removed, the gate returns
       to its net and master, and no count or driver is changed.
     - None
   * - G16
     - The margin holds at the stitch only, not between two spares in one
       slot, and not in the spare check, which keeps the plain rule.
     - low
     - Not changed. The check's plain rule is the requirement.
     - ``make check-spares``
   * - G17
     - The margin can leave a spare with no slot, and the stitch then
       stops (FLW 928) without relaxing it.
     - low
     - Not changed. The stop is loud.
     - The stitch's log of each level
   * - G18
     - The margin also reaches the compact levels.
     - low
     - Kept for every level. The compact levels are laid out again from
       the new RTL in any case, and ``make check-compact-digests`` is
       release 4.0's check alone.
     - Every level's spare check
