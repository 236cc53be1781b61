route-1 to route-3 and hold-20: routing to GDS
==============================================

**route-1.** With the balanced trees the block routed with setup met
(worst +79.9 ps at global route), one track over capacity on one gcell
edge and two router markers, both M4 spacing at y = 44.16 um. There the
upper current and vector stores stand on the lower ones, and the upper
store's ``rd_out[0]`` wire passed 48 nm from the lower store's wide M4
obstruction, where wide metal needs 72 nm.

**route-2.** A 48 nm gap between the stacked stores removed the pin
markers, but the two obstructions then faced each other at 48 nm and gave
two markers again. The gap is now 96 nm (two M4 tracks, so the pins stay on
track), and the floorplan check takes a gap of up to 0.1 um as stacked.

**route-3.** The whole flow ran in 3 min 54 s with 0 router markers,
setup met (flow's worst +87.7 ps), hold +8.3 ps and 58.7% utilization. A
timing-only sign-off passed ``func`` at all three corners but failed
``shift`` setup on the two reset inputs by 1.43 ns: the shift constraints
gave the resets the 2 ns shift port budget and still bounded them at one
functional cycle. Both are now bounded at one shift cycle (5 ns) in
``shift`` only. The layout, deck and clock checks passed on this block, with
0.82% IR drop from the M8 crossing feed points.

**hold-20.** A hold margin of 20 ps in place of 10 raised sign-off hold to
+7.7 ps, but setup fell to +46.9 ps and the tree step took 8,837 hold
buffers instead of 4,276. The margin stayed at 10 ps until run margin-1 raised it to 18 ps.
