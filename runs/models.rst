Protocol models
===============

``make model`` runs two Murphi models with rumur on four threads. Neither finishes within five
minutes at full size, so each runs as cuts with smaller constants, and four mutant runs must each
find their counterexample.

::

   venue_sequence: 2949258 states, 53664272 rules fired in 170s.
   venue_time: 3889876 states, 59584705 rules fired in 33s.
   leaf_window: 3239817 states, 41235229 rules fired in 87s.
   leaf_beyond: 1487528 states, 10642037 rules fired in 125s.
   crossing: 149 states, 459 rules fired in 0s.
   venue_marks_as_written: fails as expected (late copy of a number that was not released)
   leaf_two_entry_queue: fails as expected (a sustained burst loses a cycle)
   leaf_read_next_bitmap: fails as expected (slot read before its record is written)
   crossing_three_credits: fails as expected (a sustained burst loses a cycle)

The protocol model found that a copy 512 below a released number shares the number's slot and
bit 8, and so matched its release mark and went to the late stream although it had been
delivered. The specification now takes a late copy only within 512 numbers behind the head, the
leaf checks that distance, and the bench's review run sends such a copy. The pipeline model shows
that the read-ahead must decide from the registered bitmap, or it reads a slot in the cycle its
record is claimed; the leaf forwards the F3 write instead, and no bench run has targeted that
cycle yet.

What the cuts leave out: the protocol cuts keep sequence numbers modulo 32 with the tag on bit 2,
and the time cut has no liveness. The pipeline cuts model the leaf against a free tree-node pop and
the node and crossing against a free leaf offer, leave out the node's second child and key
compare, the recovery and late credits, beat assembly, counters and the register values, and let
at most one record complete a cycle. The full-size runs reached 77.6 million and 61.6 million
states without an error before they were stopped.
