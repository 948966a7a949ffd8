.. Written by scripts/rebudget.py (make rebudget) from build/flat_timing/extracted/flat_timing.csv.
.. Run it again rather than editing this file.

Every budget counts from the mean clock arrival at the partition's registers. The new maximum
input delay of a port group is the latest arrival at any of its pins in flat timing, over the
four instances, both corners and every mode, rounded up to 5 ps. The new maximum output delay
is the longest time from a pin to the capture edge at the hub's register, less the setup
uncertainty, rounded up the same way. The minimum delays take the earliest arrival, and the
shortest time to the hub's hold requirement plus the hold uncertainty, rounded down to 5 ps.
The net at each pin counts as outside the partition. The deciding instance is the one with
that latest or earliest figure. The margin is the least slack that the partition's own paths
keep at the new budget (setup / hold). A negative margin means that no single budget holds
in all four contexts with the present layout, and the partition or the top must gain it.
Slacks are the worst of each instance's flat paths through the group's pins, in ps, over
both corners and the modes shown.

.. list-table:: Partition port budgets from flat timing (ps)
   :header-rows: 1

   * - ports
     - direction
     - before (min, max)
     - after (min, max)
     - deciding instance (setup, hold)
     - nw slack (setup / hold)
     - ne slack (setup / hold)
     - sw slack (setup / hold)
     - se slack (setup / hold)
     - margin (setup / hold)
   * - ``feed_*``
     - in
     - 10, 670
     - -20, 515
     - ne, nw
     - 285 / -14
     - 263 / 4
     - 281 / -10
     - 279 / -8
     - 247 / -18
   * - ``win_*``
     - in
     - 25, 510
     - 35, 215
     - nw, se
     - 659 / 56
     - 664 / 59
     - 679 / 46
     - 680 / 46
     - 653 / 41
   * - ``win_*``
     - out
     - 0, 490
     - -65, 475
     - sw, ne
     - 334 / -2
     - 384 / -5
     - 299 / 6
     - 322 / 5
     - 284 / -53
   * - ``rcv_*``
     - in
     - 25, 510
     - 40, 305
     - ne, nw
     - 553 / 40
     - 524 / 60
     - 551 / 42
     - 534 / 48
     - 464 / 34
   * - ``rcv_*``
     - out
     - 0, 490
     - -25, 105
     - se, nw
     - 773 / 21
     - 698 / 57
     - 771 / 20
     - 710 / 45
     - 691 / -8
   * - ``lat_*``
     - in
     - 25, 510
     - 25, 235
     - ne, sw
     - 632 / 65
     - 615 / 78
     - 668 / 49
     - 646 / 63
     - 607 / 42
   * - ``lat_*``
     - out
     - 0, 490
     - -115, 175
     - se, ne
     - 642 / -7
     - 665 / -10
     - 643 / 11
     - 648 / 8
     - 523 / -109
   * - ``time_*``
     - in
     - 25, 510
     - 25, 265
     - ne, sw
     - 599 / 40
     - 556 / 50
     - 612 / 29
     - 616 / 35
     - 546 / 20
   * - ``ring_in_*``
     - in
     - 25, 510
     - 35, 455
     - se, nw
     - 566 / 36
     - 496 / 48
     - 322 / 149
     - 309 / 143
     - 296 / 31
   * - ``ring_out_*``
     - out
     - 0, 490
     - -10, 500
     - sw, se
     - 471 / 115
     - 322 / 149
     - 309 / 143
     - 465 / 23
     - 285 / 3
   * - ``event_*``
     - out
     - 0, 490
     - -60, 175
     - ne, nw
     - 757 / 4
     - 642 / 44
     - 728 / 17
     - 647 / 56
     - 609 / -49
   * - ``rst_n``
     - in
     - 25, 510
     - 35, 260
     - ne, se
     - 531 / 52
     - 498 / 75
     - 570 / 40
     - 580 / 36
     - 490 / 33
   * - ``scan_*`` (func)
     - in
     - 10, 500
     - 35, 570
     - se, sw
     - 214 / 91
     - 72 / 154
     - 251 / 84
     - 31 / 174
     - 7 / 74
   * - ``scan_*`` (shift)
     - in
     - 10, 5000
     - 30, 5340
     - se, sw
     - 4435 / 83
     - 4293 / 146
     - 4471 / 81
     - 4252 / 167
     - 4241 / 75
   * - ``scan_*`` (func)
     - out
     - 0, 500
     - 95, 430
     - sw, ne
     - 169 / 227
     - 271 / 176
     - 181 / 240
     - 256 / 194
     - 166 / 170
   * - ``scan_*`` (shift)
     - out
     - 0, 5000
     - 100, 5250
     - sw, ne
     - 4349 / 241
     - 4451 / 200
     - 4361 / 271
     - 4435 / 202
     - 4342 / 186

No single budget closes in all four contexts for ``feed_*`` (in), ``win_*`` (out), ``rcv_*`` (out), ``lat_*`` (out), ``event_*`` (out).
