Runs
====

Each run that decided something has a short record here. Figures are the
slow corner (SS) for setup and the fast corner (FF) for hold, in ps. Before
the full sign-off they are the flow's own estimates at the stage reached.
Cell area counts standard cells without the memories.

============================================ ============== ====== ======== ===== =================== === ===============
Run                                          Stage reached  WNS    TNS      Hold  Overflow            DRC Cell area (um2)
============================================ ============== ====== ======== ===== =================== === ===============
`synth-1 <synth-1.rst>`_                     synthesis      -97.6  -29,685  n/a   n/a                 n/a 6,341
`place-1 <place-1.rst>`_                     detailed place -30.8  -4,974   -1.7  n/a                 n/a not recorded
`cts-1 <cts-1.rst>`_                         clock tree     -138.4 not rec. met   n/a                 n/a not recorded
`cts-2 <cts-1.rst>`_                         clock tree     -19.7  not rec. met   n/a                 n/a not recorded
`route-1 <route-1.rst>`_                     detailed route 0      0        met   1 track, 1 edge     2   not recorded
`route-2 <route-1.rst>`_                     detailed route 0      0        met   not recorded        2   not recorded
`route-3 <route-1.rst>`_                     GDS            +87.7  0        +8.3  6 tracks, 6 edges   0   58.7 % util.
`hold-20 <route-1.rst>`_                     GDS (sign-off) +46.9  0        +7.7  not recorded        0   not recorded
`mutants-1 <mutants-1.rst>`_                 sources        n/a    n/a      n/a   n/a                 n/a n/a
`signoff-1 <signoff-1.rst>`_                 sign-off       +97.5  0        +2.2  5 tracks, 5 edges   0   8,398
`signoff-2 <signoff-2.rst>`_                 sign-off       +94.2  0        +1.9  1 track, 1 edge     0   8,398
`margin-1 <margin-1.rst>`_                   sign-off slack +64.5  0        +8.4  5 tracks, 5 edges   n/a 8,628
`recovery-1 <recovery-1.rst>`_               recovery       +15.1  0        +8.5  n/a                 n/a 8,628
`signoff-3 <signoff-3.rst>`_                 sign-off       +18.9  0        +8.4  5 tracks, 5 edges   0   8,628
`release-1.0 <release-1.0.rst>`_             sign-off       +18.9  0        +8.4  5 tracks, 5 edges   0   8,628
`baseline-800 <baseline-800.rst>`_           sign-off slack -24.4  -107.4   +8.4  5 tracks, 5 edges   n/a 8,628
`grade1250-1 <grade1250-1.rst>`_             sign-off       +9.5   0        +10.9 2 tracks, 2 edges   0   8,591
`grade1250-2 <grade1250-2.rst>`_             sign-off       +10.9  0        +13.1 35 tracks, 35 edges 0   8,072
`release-1.1 <release-1.1.rst>`_ (1.125 GHz) sign-off       +21.6  0        +12.0 19 tracks, 19 edges 0   8,061
`release-1.1 <release-1.1.rst>`_ (1.25 GHz)  sign-off       +19.8  0        +11.9 1 track, 1 edge     0   8,067
`eco-1 <eco-1.rst>`_ (1.125 GHz)             ECO, sign-off  +21.7  0        +12.1 n/a                 0   8,070
`eco-1 <eco-1.rst>`_ (1.25 GHz)              ECO, sign-off  +19.4  0        +16.0 n/a                 0   8,076
`release-1.2 <release-1.2.rst>`_ (1.125 GHz) sign-off       +21.7  0        +12.1 n/a                 0   8,070
`release-1.2 <release-1.2.rst>`_ (1.25 GHz)  sign-off       +19.4  0        +16.0 n/a                 0   8,076
`spares-1 <spares-1.rst>`_ (1.125 GHz)       sign-off       +36.0  0        +8.7  6 tracks, 6 edges   0   8,155
`spares-1 <spares-1.rst>`_ (1.25 GHz)        sign-off       +33.1  0        +9.2  1 track, 1 edge     0   8,238
`release-2.0 <release-2.0.rst>`_ (1.125 GHz) sign-off       +36.0  0        +8.7  6 tracks, 6 edges   0   8,155
`release-2.0 <release-2.0.rst>`_ (1.25 GHz)  sign-off       +33.1  0        +9.2  1 track, 1 edge     0   8,238
`metal-eco-1 <metal-eco-1.rst>`_ (1.125 GHz) ECO, sign-off  +30.6  0        +8.7  n/a                 0   8,155
`metal-eco-1 <metal-eco-1.rst>`_ (1.25 GHz)  ECO, sign-off  +22.8  0        +9.0  n/a                 0   8,238
`release-2.1 <release-2.1.rst>`_ (1.125 GHz) sign-off       +30.6  0        +8.7  n/a                 0   8,155
`release-2.1 <release-2.1.rst>`_ (1.25 GHz)  sign-off       +22.8  0        +9.0  n/a                 0   8,238
`compact-1 <compact-1.rst>`_ corners, 1.125  global route   +23.3  0        n/a   2 tracks, 2 edges   n/a not recorded
`compact-1 <compact-1.rst>`_ corners, 1.25   global route   +25.1  0        n/a   1 track, 1 edge     n/a not recorded
`compact-1 <compact-1.rst>`_ (1.125 GHz)     sign-off       +28.9  0        +12.5 29 tracks, 29 edges 0   8,162
`compact-1 <compact-1.rst>`_ (1.25 GHz)      sign-off       +32.9  0        +12.6 31 tracks, 31 edges 0   8,213
`release-3.0 <release-3.0.rst>`_ (1.125 GHz) sign-off       +28.9  0        +12.5 29 tracks, 29 edges 0   8,162
`release-3.0 <release-3.0.rst>`_ (1.25 GHz)  sign-off       +32.9  0        +12.6 31 tracks, 31 edges 0   8,213
`power-1 <power-1.rst>`_ (1.125 GHz)         sign-off       +14.6  0        +12.3 34 tracks, 34 edges 0   8,155
`power-1 <power-1.rst>`_ (1.25 GHz)          sign-off       +29.2  0        +13.1 47 tracks, 47 edges 0   8,111
`release-3.1 <release-3.1.rst>`_ (1.125 GHz) sign-off       +14.6  0        +12.3 34 tracks, 34 edges 0   8,155
`release-3.1 <release-3.1.rst>`_ (1.25 GHz)  sign-off       +29.2  0        +13.1 47 tracks, 47 edges 0   8,111
`respin-1 <respin-1.rst>`_ 1 (1.125 GHz)     GDS (slack)    +30.2  0        +10.2 5 tracks, 5 edges   0   not recorded
`respin-1 <respin-1.rst>`_ 1 (1.25 GHz)      GDS (slack)    +23.1  0        +11.3 21 tracks, 21 edges 0   not recorded
`respin-1 <respin-1.rst>`_ 2 (1.125 GHz)     GDS (slack)    +33.0  0        +12.3 9 tracks, 9 edges   0   not recorded
`respin-1 <respin-1.rst>`_ 4 (1.125 GHz)     GDS (slack)    +52.9  0        +13.1 13 tracks, 13 edges 0   not recorded
`respin-1 <respin-1.rst>`_ 5 (1.125 GHz)     sign-off       +54.0  0        +9.7  15 tracks, 15 edges 0   8,099
`respin-1 <respin-1.rst>`_ 5 (1.25 GHz)      sign-off       +50.9  0        +11.3 35 tracks, 35 edges 0   8,160
`release-3.2 <release-3.2.rst>`_ (1.125 GHz) sign-off       +54.0  0        +9.7  15 tracks, 15 edges 0   8,099
`release-3.2 <release-3.2.rst>`_ (1.25 GHz)  sign-off       +50.9  0        +11.3 35 tracks, 35 edges 0   8,160
`outline-1 <outline-1.rst>`_ 0 (1.125 GHz)   sign-off       +46.6  0        +11.1 not recorded        0   8,159
`outline-1 <outline-1.rst>`_ 0 (1.25 GHz)    sign-off       +46.9  0        +7.5  not recorded        0   8,149
`outline-1 <outline-1.rst>`_ 1 (1.125 GHz)   sign-off       +48.7  0        +10.5 7 tracks, 7 edges   0   8,133
`outline-1 <outline-1.rst>`_ 1 (1.25 GHz)    sign-off       +46.3  0        +11.9 17 tracks, 17 edges 0   8,175
`relayout-1 <relayout-1.rst>`_ (1.125 GHz)   sign-off       +51.6  0        +13.9 12 tracks, 12 edges 0   8,137
`relayout-1 <relayout-1.rst>`_ (1.25 GHz)    sign-off       +27.0  0        +10.9 1 track, 1 edge     0   8,178
`relayout-1 <relayout-1.rst>`_ compact 1.125 sign-off       +52.9  0        +11.6 53 tracks, 52 edges 0   8,130
`relayout-1 <relayout-1.rst>`_ compact 1.25  sign-off       +51.3  0        +14.2 65 tracks, 60 edges 0   8,165
============================================ ============== ====== ======== ===== =================== === ===============

The recovery-1 row is the recovery stage's own timing by the router's
timer. Run release-1.0 was also held to the release bars. Run baseline-800
times the layout of release 1.0 before recovery with the 1.25 GHz grade's
800 ps core clock, and later rows name their grade.

The eco-1 and release-1.2 rows are the ECO layouts of release 1.2, and the
metal-eco-1 and release-2.1 rows the metal-only ECO layouts of release 2.1.
Their changed nets were routed in a scratch session with every other net
held, so no global-route overflow of the whole block applies.

The spares-1 and release-2.0 rows are release 2.0's spare-cell base of each
grade; their overflow is the last count of the global route, after repair.

The respin-1 rows numbered 1 to 5 are its attempts; those marked "GDS
(slack)" were judged by a sign-off of slack, clocks and electrical limits
alone, and the two sign-off rows are the chosen layouts of release 3.2. Their
overflow is the count of edges over the adjusted capacity after repair at
global route, each with free tracks.

The outline-1 rows are release 3.2's block in the specification's outline:
attempt 0 with release 3.2's flow as it stands, and attempt 1, the layouts of
release 4.0. Their overflow is the count of edges over the adjusted capacity
after repair at global route, each with free tracks; attempt 0's was not
kept.

The relayout-1 rows are release 4.1's four levels, the two without a note
in the specification's outline. Their overflow is the count of tracks over
the adjusted capacity on gcell edges at the last global route, none of them
short of tracks.

The compact-1 rows are release 3.0's compact outline: the two corners rows
are the arrangement laid out to global route and not taken, whose worst
setup is the flow's after repair at global route, and the two sign-off
rows the chosen narrowed row.

Overflow is the global router's count of tracks over capacity, each on a
gcell edge whose neighbours still had free tracks. DRC is the router's
checker on the routed block. The sign-off's own DRC of the GDS also reports
the stock ASAP7 markers (30,980 in signoff-1), which the command counts but
does not judge.
