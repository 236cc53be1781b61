Amber-OFU integration notes
===========================

Amber-OFU is delivered as a hard block, ``amber_ofu``, routed on M1 to M7 of
ASAP7 with its supply pins on M7. These notes give what the SoC top must
provide and what it can rely on. The ports and registers are in the
*Amber-OFU interface*, and the function and floorplan in the *Amber-OFU
specification*.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two from the same source, with
rising edges aligned at the block's pins. Paths between the two domains are
timed as synchronous, with no synchronizer.

============================================== ==========================
Item                                           Value
============================================== ==========================
``clk_core`` period                            888.889 ps (1.125 GHz)
``clk_ctrl`` period                            1,777.778 ps
Skew between the two clock pins, either sign   at most 20 ps
Insertion delay inside the block               at most 350 ps, both clocks
Skew at the block's registers                  at most 80 ps, both clocks
============================================== ==========================

The 20 ps between the clock pins is added to the setup and hold uncertainty
of every path between the domains in the block's constraints (47 ps and
28 ps), because the block's Liberty view does not show those internal paths
to the top. A top that cannot hold 20 ps must tell the block owner, and the
block is timed again with its figure.

Both trees are built to the same insertion, so that the ISP and NoC
neighbours can balance their port registers to it. The measured insertion
and skew of the routed block are in the README's table of results.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asynchronous, active low, and each
enters a two-flop synchronizer in its own domain. Each must be held low for
at least eight ``clk_ctrl`` cycles, with both clocks running. Either may be
asserted alone. The block's behaviour under each reset is in the interface
specification.

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. Every output leaves a register and
every data input enters one, so the remaining time inside the block is
spent on wiring and the port buffers.

=================== ========== =============== ======================
Ports               Clock      Outside delay   Left inside the block
=================== ========== =============== ======================
``pix_*``           clk_core   400 ps          462 ps
``vec_*``           clk_core   445 ps          417 ps
``csr_*``           clk_ctrl   980 ps          771 ps
Others              clk_core   445 ps          417 ps
=================== ========== =============== ======================

Every input is driven as by a ``BUFx2_ASAP7_75t_R`` and every output sees
8 fF.

Power
-----

The block's grid runs from M1 to M7. M7 carries vertical straps, 0.544 um
wide at a pitch of 10.8 um per pair, which are also the block's supply pins.
Nothing of the block is drawn on M8 or M9.

The top lands its grid on the M7 straps through horizontal M8 straps, each
net every 21.6 um, VDD first at 7.56 um above the die's lower edge and VSS
half a pitch (10.8 um) above each VDD strap. The block's static IR drop is
judged with feed points at exactly those crossings. The limit is 2% of the
supply for each rail, counting 3 mW for each 256x128 memory and 2 mW for
each 256x64. Since the drops of the levels add, the 2% is the block's share
from the M8 landing downwards, and the top's grid must keep its own drop to
the M8 straps within the SoC's remaining budget.

Layers
------

Signals use M1 to M7 (the router starts at M2). M8 and M9 are free for the
top over the whole block.

Scan
----

Every flop is on one of eight chains: ``scan_in[i]`` to ``scan_out[i]``.
Chain 0 holds the ``clk_ctrl`` registers and chains 1 to 7 the ``clk_core``
registers, so no chain crosses clocks. Because the ASAP7 scan flop has only
an inverted output, a chain with an odd number of inverting stages inverts
the shifted data. The stitch step reports the length and inversion of each
chain. In shift, ``scan_en`` is 1 and both clocks run at 5 ns. ``scan_en``
also opens every clock gate, through the gates' test enable.

Hand-off views
--------------

``make views`` writes the views that the top reads, from the routed block:
the GDS, the LEF abstract, Liberty timing models for the slow, typical and
fast corners (each written in a session with that corner alone), the final
netlist, the parasitics of each corner as SPEF, and the functional and shift
constraints.
