Partition placement
===================

The partition was placed twice on its L floorplan, before and after the venue leaf's offer was
moved into flip-flops. Both runs time the placed database at the slow corner with ideal clocks,
placement parasitics, 5% OCV and 30 ps uncertainty, before any timing repair.

First run
---------

Every failing endpoint lay on one loop, from a leaf's offer select register through the level-1
node's compare and pop back into the leaf's head queue::

   249    -281.4  LEAF.u_head_queue.offer_select_q -> LEAF.u_head_queue.data0_q
   238    -117.3  LEAF.u_head_queue.offer_select_q -> LEAF.u_head_queue.data1_q
    44    -101.6  LEAF.u_head_queue.offer_select_q -> u_level1_1.head_record

The offer was a 130-bit multiplexer of the head-queue entry and the watermark, selected by a
register whose fanout took 165 ps of buffers before the node's compare began, and every pop
shifted all three queue entries. The head queue was rebuilt so that the offered time and kind
are registers, the entries stay in place behind a one-hot pointer, and the next offer is prepared
for both pop outcomes. A private placement of that RTL measured the loop at -53 ps.

Second run
----------

The flow's placement of the same RTL, before the level-1 node was anchored::

   setup at slow corner: WNS -197.9 ps, TNS -36773.6 ps
   hold at fast corner: WNS -8.6 ps
   cells 61595 (scan flops 11727, buffers and inverters 11694, SLVT 4861), taps and end caps 2897, macros 4
   utilization of the free area: 48.7% (9484 of 19464 um2)
   SLVT share: 7.9% of cells
   channel 16.72 to 99.92 um: density 51.5%
   channel 133.36 to 216.56 um: density 51.9%

The worst path still runs from ``leaf_3.u_leaf_3.u_head_queue.offer_time_q`` through
``u_level1_1`` into its head register. The layout picture shows why: the placer spreads venue 2's
logic over both channels and puts the east level-1 node at the south-west corner of the east
channel, so the loop crosses long wires. The plan puts each venue in the channel beside its SRAM
and the level-1 nodes at the channels' south ends; the placement guidance that would hold them
there did not run in this placement (its script stopped with a Tcl error). The hold misses are on
the SRAM's write data, which carries a 50 ps hold requirement and will be repaired after the
clock tree.

Open: the loop is 198 ps short at placement, against the 50 ps allowed before the clock tree. The
fixes in reach are the channel guidance and an SLVT compare on the loop. The placement check also
failed on one cell whose ground pin was not connected, which the next run must clear.

Third run
---------

With the east level-1 node's registers held in a block at the middle of the east channel's south
end during global placement, and released for legalization::

   setup at slow corner: WNS -69.1 ps, TNS -2724.4 ps
   hold at fast corner: WNS 7.3 ps
   cells 62081 (scan flops 11727, buffers and inverters 12441, SLVT 4813), taps and end caps 2897, macros 4
   utilization of the free area: 48.7% (9484 of 19464 um2)
   SLVT share: 7.8% of cells
   channel 16.72 to 99.92 um: density 50.4%
   channel 133.36 to 216.56 um: density 51.0%
   place-stage checks passed

The 76 failing endpoints are still the far channel's level-1 loop, from venue 3's offer register
through the compare and a pop select with fanouts of 30 and 18 into venue 2's head queue, about 80
um away. Weak gates drive long wires on it (a NAND2x1 on 19 fF takes 100 ps). Synthesis took 177
s, floorplan 107 s and placement 722 s on four threads. The picture in the README is from the
second run.
