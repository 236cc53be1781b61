mutant-proofs: unit proofs of the four surviving mutants
========================================================

The mutant check leaves mutants 30 (``ofu_median``), 101 (``ofu_loader``) and
105 (``ofu_scheduler``) alive. The make target ``mutant-proofs`` now proves on
the units that none of them can change an output. This record is its run on
the RTL of commit bae8f53, with the working tree's RTL equal to that commit.

Each proof takes the unit from ``rtl/`` at run time. ``tests/proofs/derive.py``
rewrites every clock gate as an enable on ``clk`` (open with ``enable``,
``reset`` or ``test_enable``, as the gate is) and makes the mutant and the bad
variants by replacing exact lines of the RTL, so a change to those lines stops
the run instead of leaving a stale mutant. The jobs are sby proofs with ABC:
register correspondence first, then PDR. Every input is free in every cycle,
``rst`` and ``scan_en`` included, and the registers start from zeros. For the
median the grant of vector store 1 is refused for at most three cycles in a
row. A bad variant is a copy that a port sequence can expose, and the same job
must find a counterexample on it.

================ ================================================================ ================= ======
Job              Claim                                                            Result            Time
================ ================================================================ ================= ======
m101/mutant      Mutant 101 matches the RTL at every loader output in every cycle proved            4 s
m101/bad         The same, with the next tile reading the beat index register     fails in frame 4  7 s
m105/mutant      Mutant 105 matches the RTL at every scheduler output, and        proved            1 s
                 ``grp_level[1]`` only while ``grp_start`` is high
m105/bad         The same, with a level 0 start loading level 2                   fails in frame 5  2 s
m105_fetch/rtl   No ``ofu_fetch`` output depends on ``grp_level[1]`` while        proved            2 s
                 ``grp_start`` is low (``pred_addr`` only with ``pred_rd``)
m105_fetch/bad   The same, with the level taken a cycle after the start           fails in frame 3  3 s
m105_census/rtl  No ``ofu_census`` output depends on ``grp_level[1]`` while       proved            140 s
                 ``grp_start`` is low
m105_census/bad  The same, with the level taken a cycle after the start           fails in frame 11 225 s
m30/mutant       Mutant 30 matches the RTL at every median output in every cycle  proved            29 s
m30/bad          The same, with a finished word moving to the write register a    fails in frame 23 93 s
                 cycle late on both sides
m30/loose        The same as m30/mutant, refused for up to four cycles            fails in frame 23 92 s
m30_stall/rtl    The RTL median never holds a result in a stalled network         proved            2 s
m30_stall/bad    The same, with the late move                                     fails in frame 21 3 s
m30_stall/loose  The same, refused for up to four cycles                          fails in frame 21 4 s
================ ================================================================ ================= ======

The target closed with ``mutant proofs: 6 of 6 proved, 8 of 8 variants
failed as they must`` after 226 s on four cores. Frames are sby's steps of
the PDR traces, which need not be the shortest, and moved by one between
runs.

The direct proof of mutant 30, undecided after 60 s while the survivors were
studied, closes once register correspondence runs induction over eight
cycles, in 29 s here. With seven or fewer it merges nothing, and PDR after
correspondence over one cycle was still open at frame 70 when it was stopped
after 230 s. The loose tasks show where the bound lies: with four refused
cycles in a row the mutant loses a word. m30_stall is the weaker property of
the earlier study, kept because it shows the reason: the stall path of the
median is never used under the bound.

The equivalence checker of the synthesis flow was tried first, on the
loader, against a synthesized netlist of the mutant. It pairs registers and
found ``beat_index`` different. With the pairs kept it stopped at once, and
with them freed it could not show within its 300 s budget that the difference
is never read, so it gave no answer either way.

The first run of the target reported m105_census/rtl as undecided, because
two tasks of one job shared a status database in sby. Each task now has its
own work folder. A copy of the target with a 5 s time-out on m30 and a bad
variant equal to the mutant reported both as not as expected and exited 1.

Not checked here: the step from the units to the block. It rests on the
argument in *Amber-OFU verification*, section Known gaps, that only
``ofu_fetch`` and ``ofu_census`` read ``grp_level`` and that the grant is
never refused for more than two cycles in a row. The proofs start from zeros,
while the mutant check's bench starts from all ones before its reset, so
registers without a reset that power up to other values are not covered.

Mutant 15
---------

The ECO levels' draw leaves a fourth survivor, mutant 15 of
``ofu_decimator``: bit 3 of the mean stuck at 1 (bit 5 of the rounded sum in
``rounded_mean``) on the write of ``level1_pixel[6]`` by pair 3, the port
enabled by ``look_mean_select[3][6]``. The mutant check's listing names it as
the ``$memwr_v2`` DATA pin of ``u_decimator.level1_pixel``, bit 3 of 8, and
its mutated netlist ORs the mutant's select into that bit of the column 6
write from ``look_upper[3]`` and ``look_sum[3]``. The check's own proof
stopped at eight frames. The target now has two more jobs for it, on the decimator of
the release 2.1 RTL, which is the same file as in the patched RTL of that
draw. Every input is free in every cycle, ``rst``, ``scan_en`` and
``cur_index`` included, and the registers start from zeros, as in the other
jobs. No input constraint was needed. Both run ABC register correspondence
and then PDR, which has no depth bound, so a PASS holds in every cycle.

``m15_column6`` proves the stronger claim: ``look_mean_select[3][6]``, the
only enable of that port, is never high. ``derive.py`` shows the column 6
selects of the four pairs on an extra output of the unit, and the bad task
asserts the same of pair 1, which writes the mean of column 6 in every odd
window row of the tile. PDR found that select high at step 17: a word in
every cycle from step 0 brings word 15, phase 6 in window row 3, at step 15,
and its select is registered two stages later.

``m15`` compares the mutant with the RTL at every output in every cycle. Its
bad variant sticks the same bit on pair 1's port, and the counterexample at
step 24 shows ``cur_pending_data`` of the level 1 word at address 162 with
pixel 6 at 0x28 instead of 0x20. A second run of the target found one at
step 19, and the other results were the same.

================= ========================================================= ================= ====
Job               Claim                                                     Result            Time
================= ========================================================= ================= ====
m15_column6/rtl   Pair 3 never selects its port into level 1 column 6       proved            4 s
m15_column6/bad   The same for pair 1                                       fails in frame 17 4 s
m15/mutant        Mutant 15 matches the RTL at every decimator output in    proved            25 s
                  every cycle
m15/bad           The same, with the bit stuck on pair 1's port             fails in frame 24 16 s
================= ========================================================= ================= ====

``make mutant-proofs`` on the working tree of commit 42bfa07, with ``rtl/``
holding release 2.1, closed with ``mutant proofs: 8 of 8 proved, 10 of 10
variants failed as they must`` after 132 s on four cores. The fourteen
earlier jobs gave the same results and frames as in the table above, in 1 to
130 s (m105_census/bad the longest). A copy of the runner outside the
repository, with a 1 s time-out on m15 and the bad select of m15_column6 run
as a proof, reported both as not as expected and exited 1.

The proofs start from zeros. For the select that is enough from any
power-up state once reset has lasted three core cycles, because reset opens
the clock gates of every register in its cone. A write in the first cycles
of reset from a select that powered up high is not covered, and neither is
the comparison of every output from a power-up state.
