signoff-1: first full sign-off of the routed block
==================================================

``make signoff`` on the netlist of 39,107 cells rebuilt the layout in about
4 minutes on 8 threads and ran the sign-off command in 25 minutes.

::

    SIGNOFF FAIL amber_ofu (not signed off): 27 passed; failed: structure, record

``structure`` found the two response codes, which are always OKAY, as
constant outputs, and the ignored register bits (the byte offset of both
addresses, data bits 31:5 and strobes 3:1) as unread inputs. These are the
interface's own rules, so they are now listed under ``[[allow]]`` with that
reason. ``record`` failed because ``runs/signoff.csv`` had no row yet; the
next full run was made with ``--record``. Everything else passed.

========================================= =================
Figure                                    Value
========================================= =================
Setup slack, ``func``, SS                 +97.5 ps
Hold slack, ``func``, FF                  +2.2 ps
Setup slack, ``shift``, SS                +2,652.8 ps
Clock latency, skew, pin slew             257 ps, 28.9 ps, 33.5 ps
Port skew                                 16.0 ps
IR drop                                   1.03% (7.2 mV)
Power on the workload                     61.3 mW (45.4 mW memories)
Router violations, DRC                    0, 0 (30,980 stock markers)
Utilization                               59.1%
Lines, branches covered                   99.9%, 99.4%
Mutants caught, all and control           96.7%, 90.0%
========================================= =================

The memory power and timing rest on the fakeram abstracts, which have a
typical view only, so those figures are estimates. Hold at FF leaves 2 ps.
Run margin-1 later traced that to the router's timer reading hold up to
10.9 ps more optimistic than sign-off, and raised the flow's hold repair.
