mutant-proofs: unit proofs of the three surviving mutants
=========================================================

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
