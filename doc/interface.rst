Amber-OFU interface
===================

Amber-OFU takes tiles of luma on an AXI4-Stream input and returns one motion
vector per pixel on an AXI4-Stream output. Software sets it up through an
AXI4-Lite slave on ``clk_ctrl``. Every output is driven by a register, and
every data, valid and address input is registered with no logic ahead of the
register. The three ready inputs of the block's own outputs (``vec_tready``,
``csr_bready`` and ``csr_rready``) drive the enables of their output
registers directly, because a registered ready would repeat a beat. Their
logic fits inside the port budget. The function is described in the
*Amber-OFU specification*.

Ports
-----

=================== ===== ===== ========== ====== ==========================================
Port                Dir   Width Clock      Edge   Description
=================== ===== ===== ========== ====== ==========================================
``clk_core``        in    1                north  Core clock, 1.125 GHz
``clk_ctrl``        in    1                north  Control clock, ``clk_core`` divided by two
``rst_core_n``      in    1     async      north  Core reset, active low
``rst_ctrl_n``      in    1     async      north  Control reset, active low
``pix_tdata``       in    128   clk_core   west   16 pixels, pixel i in bits 8i+7:8i
``pix_tvalid``      in    1     clk_core   west
``pix_tlast``       in    1     clk_core   west   Beat 337 of a tile
``pix_tready``      out   1     clk_core   west   Low while the core is in reset
``vec_tdata``       out   64    clk_core   east   One group word, four vectors
``vec_tvalid``      out   1     clk_core   east   Low while the core is in reset
``vec_tlast``       out   1     clk_core   east   Beat 256 of a tile
``vec_tready``      in    1     clk_core   east
``csr_awaddr``      in    8     clk_ctrl   north
``csr_awvalid``     in    1     clk_ctrl   north
``csr_awready``     out   1     clk_ctrl   north
``csr_wdata``       in    32    clk_ctrl   north
``csr_wstrb``       in    4     clk_ctrl   north
``csr_wvalid``      in    1     clk_ctrl   north
``csr_wready``      out   1     clk_ctrl   north
``csr_bresp``       out   2     clk_ctrl   north  Always OKAY
``csr_bvalid``      out   1     clk_ctrl   north
``csr_bready``      in    1     clk_ctrl   north
``csr_araddr``      in    8     clk_ctrl   north
``csr_arvalid``     in    1     clk_ctrl   north
``csr_arready``     out   1     clk_ctrl   north
``csr_rdata``       out   32    clk_ctrl   north
``csr_rresp``       out   2     clk_ctrl   north  Always OKAY
``csr_rvalid``      out   1     clk_ctrl   north
``csr_rready``      in    1     clk_ctrl   north
``csr_irq``         out   1     clk_ctrl   north  Level, follows the masked status bits one cycle later
``scan_en``         in    1                north  Scan shift enable
``scan_in``         in    8                north  Chain inputs
``scan_out``        out   8                north  Chain outputs, tied low in the RTL
=================== ===== ===== ========== ====== ==========================================

Pixel stream
------------

A tile is 81 beats of the 36x36 current window in raster order, then 256
beats of the 64x64 reference window, with ``pix_tlast`` on the last beat only.
The tile proper is rows and columns 2 to 33 of the current window and 16 to
47 of the reference window.

A first beat is taken only while ``CTRL.ENABLE`` is set and a tile slot is
free. Once both hold, ``pix_tready`` rises for it at the next core edge, or
up to three edges later while finished level 1 or level 2 current words are
still to be written. From release 2.1, with ``CTRL.HALT_ON_ERROR`` set, no
first beat is taken after a dropped tile until ``IRQ_STATUS.ERROR`` has been
cleared and ENABLE set again (specification, section Halt on error).

``pix_tready`` is never high in two consecutive cycles. While a tile loads it
is high at least once in every four cycles of the current phase, where the
finished level 1 and level 2 words take write cycles of the current store.
In the reference phase it also falls while the loader waits for bank write
cycles, which come after the reads of the group in flight and serve level 1
and level 2 rows first. There it is high at least once in every 11 cycles
at 20 lanes and every 9 cycles at 16 lanes.

Two framing errors are detected. A beat with ``pix_tlast`` before beat 337
ends and drops the tile, and the next beat starts a new tile. A beat 337
without ``pix_tlast`` drops the tile, and beats are discarded up to and
including the next beat with ``pix_tlast``. Each error adds one to
``ERRORS`` and sets ``IRQ_STATUS.ERROR``. From release 1.2, ``ERRORS`` holds
at 65,535 once it is reached, and every further error still sets
``IRQ_STATUS.ERROR``; in release 1.1 the count wraps to 0 after 65,535.

Vector stream
-------------

Each beat is one 2x2 group: pixels (0,0), (1,0), (0,1) and (1,1) in bits 15:0
upward. Groups leave in raster order of the 16x16 group grid, and
``vec_tlast`` marks the 256th beat of a tile. The vectors have no latency
bound of their own beyond what the scheduler's rules and the cycle budget
give (specification, sections Scheduler and Cycle budget).

===== ======== =======================================================
Bits  Field    Meaning
===== ======== =======================================================
4:0   dx       Horizontal motion, two's complement, -14 to 14
9:5   dy       Vertical motion, two's complement, -14 to 14
14:10 cost     Hamming cost of the winning candidate, 0 to 24
15    valid    Cost at or below the tile's ``COST_LIMIT``
===== ======== =======================================================

Registers
---------

Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored.
Byte lanes whose ``csr_wstrb`` bit is low are not written. An address not
listed reads as zero and ignores writes. Every response is OKAY.

======= ============== ====== ============ ===============================================
Address Name           Access Reset        Fields
======= ============== ====== ============ ===============================================
0x00    ``ID``         RO     0x4F465501   Identification
0x04    ``CTRL``       RW     0            Bit 0 ENABLE, bit 1 HALT_ON_ERROR (2.1)
0x08    ``STATUS``     RO     0            Bit 0 BUSY, bits 2:1 SLOTS (tile slots in use)
0x0C    ``IRQ_STATUS`` W1C    0            Bit 0 DONE (a tile left), bit 1 ERROR (framing)
0x10    ``IRQ_MASK``   RW     0            Bits 1:0, one for each status bit
0x14    ``TILES_DONE`` RO     0            Bits 15:0, tiles whose last beat left
0x18    ``ERRORS``     RO     0            Bits 15:0, framing errors, held at 65,535 (1.2)
0x1C    ``COST_LIMIT`` RW     24           Bits 4:0, sampled by a tile on its first beat
======= ============== ====== ============ ===============================================

SLOTS counts a slot from the core edge after its tile's first beat is taken
to the core edge after the beat that drops the tile, or to the edge at which
the slot is free again (specification, sections Framing errors and
Scheduler). BUSY is a register, loaded at every core edge with whether a
slot is in use or a vector word of a tile has not left, so it follows SLOTS
one core cycle later. A read just after a first beat can therefore return
SLOTS at 1 with BUSY clear (0x00000002).
``ERRORS`` counts framing errors since the core's reset and, from release
1.2, holds at 65,535 (release 1.1 wraps to 0); the specification's section
Saturating error count gives both behaviours side by side.
HALT_ON_ERROR came with release 2.1 as a metal-only ECO and is in the RTL
from release 3.0. Release 4.1 changes two write orders around a drop
(specification, section *Halt and scan enable (release 4.1)*). The compact
outline of release 3.0 changes no register.
``TILES_DONE``, ``ERRORS``, BUSY and SLOTS are counts and levels kept in
``clk_core`` and read across as they stand. ``csr_irq`` is the OR of the
bits of ``IRQ_STATUS`` AND ``IRQ_MASK``, registered, so a mask bit of 1
enables its status bit and ``csr_irq`` follows both registers one
``clk_ctrl`` cycle later.

AXI4-Lite
---------

A write is taken when ``csr_awvalid`` and ``csr_wvalid`` are both high and no
write response is waiting. ``csr_awready`` and ``csr_wready`` rise together for
one cycle, at the second ``clk_ctrl`` edge at which both valids are high, or at
the edge after a waiting write response is taken, whichever is later. The
register takes the written value at the edge that takes the write, and
``csr_bvalid`` rises at that edge. A read is taken when ``csr_arvalid`` is high
and no read response is waiting. ``csr_arready`` rises for one cycle in the
same way, at the second edge at which ``csr_arvalid`` is high or at the edge
after a waiting read response is taken, whichever is later, and
``csr_rvalid`` rises at the edge that takes the read. Reads and writes are
independent, and each has one transaction in flight.

Collisions
----------

=========================================================== ===================================================
Case                                                        Outcome
=========================================================== ===================================================
A read and a write of one register taken in the same cycle  The read returns the value before the write
A write of one to an ``IRQ_STATUS`` bit in the cycle that   The bit stays set: the event is not lost
an event sets it
A read of ``IRQ_STATUS`` in the cycle that an event sets a  The read returns the old value; the bit is set
bit                                                         after it
``COST_LIMIT`` or ``CTRL`` written while the core samples   A first beat taken at core edge E needs ENABLE set
it on a first beat                                          before edge E-1 (``pix_tready`` is a register) and
                                                            takes ``COST_LIMIT`` as held before E. A write
                                                            taken at E-1 (ENABLE) or at E (``COST_LIMIT``) is
                                                            not seen by that tile
Two framing errors as close as the loader allows (two        ``ERRORS`` rises by two, up to 65,535, and ERROR is
core cycles apart)                                          set, in either phase of the clocks. Errors in
                                                            consecutive cycles cannot occur, since
                                                            ``pix_tready`` is never high two cycles running
A reference bank wanted by a fetch read and a loader write  The read goes first; the write waits, and holds the
                                                            next group back
Vector store 1 wanted by a select write, a predictor read   Select write, then predictor read, then the median
and the median
Vector store 0 wanted by a select write and the output      Select write, then the output
A current store wanted by the loader and the census unit    Cannot happen: a slot is either loading or searched
=========================================================== ===================================================

Resets
------

Either reset must be held low for at least eight ``clk_ctrl`` cycles. A
reset of the core alone drops the tiles in flight, clears the counts and
holds ``pix_tready`` and ``vec_tvalid`` low. A reset of the control side
alone returns the registers to their reset values, holds the AXI4-Lite ready
and valid outputs and ``csr_irq`` low, and lets the core finish the tiles it
has taken. Neither reset alone raises an interrupt status bit. After a core
reset the next beat is a first beat, so the rest of a tile cut by the reset
is dropped at its ``pix_tlast`` as a framing error. The reset synchronizer
releases the control logic two ``clk_ctrl`` cycles after ``rst_ctrl_n``
rises, so an access presented in the first cycle after the rise waits with
its ready low for those cycles and is then served normally.

Memory clocks (release 3.1)
---------------------------

From release 3.1 each macro is clocked through a gate of its own, which passes
a clock edge only in a cycle in which the macro's chip enable is high, and in
every shift cycle while ``scan_en`` is high. Nothing changes at the ports or
in the registers: every transfer, its ordering and its latency, the collisions
above, the resets and the 1,885-cycle tile are those of release 3.0. A gated
macro holds its last read word on its output, and no unit takes read data
except in the cycle after its own read. The gates change only the power drawn
and the macros' clock arrival inside the block, which the integration notes
give.
