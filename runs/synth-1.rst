synth-1: first synthesis at full size
=====================================

The whole RTL at ``LANES = 20`` was synthesized against the functional
constraints at 888.889 ps, slow corner, RVT, LVT and SLVT cells, registers
kept by name.

=================== ======= ======= ==========
Unit                Cells   Flops   Area (um2)
=================== ======= ======= ==========
ofu_census          18,236  6,174   3,203.8
ofu_decimator       6,783   1,622   1,048.8
ofu_median          4,046   1,042   592.9
ofu_lane (20)       2,258   560     412.7
top-level logic     2,073   1       165.8
ofu_loader          1,298   910     296.3
ofu_select          1,225   301     190.5
ofu_fetch           940     655     223.2
ofu_scheduler       492     107     67.9
ofu_output          424     236     91.2
ofu_csr             263     100     47.0
memory wrappers     204     0       8,277.9
Total               38,248  11,712  14,619.3
=================== ======= ======= ==========

Synthesis's own estimate gave a worst slack of -97.6 ps before any repair,
on a census path with a fanout-38 inverter that placement buffers.

The count is 10,000 below the 48,000 that the statement of work estimates.
``LANES`` can only be 16 or 20, and 20 is the larger, so the block is built
at 20. At 16 lanes the four search units came to 21,602 cells against
22,849 at 20 in a trial synthesis whose log is not kept, which moves the
total the wrong way, and the throughput goal of
2,200 cycles would be missed. Nothing was padded. The later netlist of
signoff-1, after the RTL fixes, has 39,107 cells.
