margin-1: the router's timer against sign-off, and hold repair to 18 ps
=======================================================================

After signoff-2 the thinnest figure of the block was hold at FF, +1.9 ps
from ``scan_in[1]`` into the SI pin of ``u_decimator.upper_sum[5][5]``. The
flow repairs hold to a margin of 10 ps, so the gap lay between the router's
own timer and sign-off.

Correlation
-----------

The routed database of signoff-2 was timed twice: by sign-off alone
(``signoff run --only slack``, which gave the same +94.2 ps and +1.9 ps as
signoff-2), and by the router's timer after its own extraction, with both
modes at SS and FF in one session. The endpoint slacks were then compared
one by one over all 25,537 setup and 25,535 hold endpoints.

============================ ================= ==================
Figure                       Router's timer    Sign-off
============================ ================= ==================
Setup, ``func``, SS          +69.8 ps          +94.2 ps
Hold, ``func``, FF           +2.3 ps           +1.9 ps
Hold, ``func``, TT           +9.9 ps           +9.1 ps
Setup, ``shift``, SS         +2,651.3 ps       +2,653.3 ps
============================ ================= ==================

The router's timer minus sign-off, endpoint by endpoint, ranged from -44.3
to +12.2 ps for setup at SS (+12.2 at
``u_decimator.ref_look_word[1]/D``) and from -17.8 to +10.9 ps for hold at
FF (+10.9 at ``g_lane[3].u_lane.key[9]/D``). On the worst setup path the
router's extraction put about 14 % more capacitance on the launching flop's
output and timed other full-adder arcs than sign-off did. So the router's
timer is mostly pessimistic for setup but can be up to 12.2 ps optimistic,
and up to 10.9 ps optimistic for hold. A hold repair to 10 ps therefore
leaves endpoints near zero at sign-off, which is what signoff-2 showed.

These two bounds also set the guard bands of the leakage recovery stage
(15 ps for setup, 12 ps for hold, run recovery-1).

Hold repair to 18 ps
--------------------

``HOLD_SLACK_MARGIN`` went from 10 to 18 ps, and the flow was run again from
the floorplan. Sign-off's timing of the new routed block (slack only, before
leakage recovery):

=================================== ================== ==================
Figure                              Margin 10 ps       Margin 18 ps
=================================== ================== ==================
Setup, ``func``, SS                 +94.2 ps           +64.5 ps
Hold, ``func`` and ``shift``, FF    +1.9 ps            +8.4 ps
Hold endpoints below 10 ps at FF    101                3
Hold endpoints below 15 ps at FF    1,235              27
Hold buffers                        6,002              8,971
Placed cells                        49,780             52,749
=================================== ================== ==================

The thinnest hold endpoints are still scan shift paths, a flop's QN straight
into the SI pin of a flop on a gated branch whose clock arrives later:

::

    8.4  u_census.g_store[1].word_data[36]/SI  <- u_census.store_launch_address[0][1]/QN
    8.5  u_decimator.upper_sum[5][5]/SI        <- scan_in[1]
    8.8  u_census.g_store[1].word_data[41]/SI  <- u_census.store_launch_address[0][6]/QN

Setup lost 30 ps, on the same kind of path as before, a census register
into a lane's key (now ``g_lane[19].u_lane.key[11]``). The run does not
separate what the new hold buffers took from what the changed placement
took. The setup left is what the leakage recovery then spends.
