mutants-1: the bench on another reading of the RTL
==================================================

The first run of the mutant check stopped before drawing a mutant:

::

    ERROR mutants: with no mutant on, run test=workload of amber_ofu_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL: 20 errors in test workload
    ERROR tile 0 group (1,0): vec_tdata ac008c0098003c00, expected 9f628f809b809742

The same RTL passed every bench run in the simulator. Swapping one unit at
a time for its version as the mutant check reads it showed ``ofu_median`` as
the only unit that changed behaviour, and running both versions side by side
showed the filtered words losing three of their four vectors. The median
wrote one vector of the word with a variable part-select, which that front
end took as a write of the whole word. The loader's per-slot cost limit used
the same form. Both now write under constant indices selected in a loop.

With that the mutant check passed: 29 of 30 mutants over all modules and
18 of 20 in control logic were caught, with three survivors (one in the
median's stall path, one in the loader's drop path, one in the scheduler's
level register) studied further. No bench change followed. The
*Amber-OFU verification*, section Known gaps, lists the three survivors and the
reasons that no port sequence reaches them.
