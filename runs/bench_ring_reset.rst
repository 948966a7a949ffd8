Bench: a ring write cut by a core reset
=======================================

The first full bench run passed ten of twelve runs. ``resets_core`` failed::

   fail run/test=resets_core: BENCH FAIL at cycle 9914: resets_core: write in flight when rst_n asserted 8 cycles in answered with op 6

A waveform showed the clk side raising its acknowledge 4 ns before ``rst_n`` asserted, and the
ring_clk side catching the acknowledge one edge before the synchronized core reset. The master
then reported the write as done, although the partition's reset had already wiped it. The ring
master now holds the response until the handshake has closed plus one edge, turns it into an
error if a core reset is seen before then, and the clk side no longer reruns a request that is
still raised after its reset. Ring latency grew from 4 to 8 ring_clk cycles against the limit of
16.

``resets_ring`` failed on the bench's own model, which applied a GAP_WAIT write only at its
response while the design applies it when the packet reaches its stop. The model now keeps a low
and a high GAP_WAIT while a write is in flight. The specification was changed to state the edge
from which requests are taken after ``ring_rst_n`` (the fourth), and the bench checks the third
edge ignored and the fourth served.

After both changes all twelve runs passed::

   PASS  bench        16 of 16 items passed, 50 s
   figures: bench_records_per_kilocycle=1000 bench_idle_latency_cycles=10

Still failing: the mutant check's baseline, which runs the bench from random register values,
failed ``resets_core`` with a stale ring response::

   BENCH FAIL at cycle 3447: ring: op 1 stop 0 address 002 data 00000000 answered with op 6, expected 7
