.. Written by scripts/rebudget.py (make rebudget) from build/flat_timing/extracted/flat_timing.csv.
.. Run it again rather than editing this file.

Every budget counts from the mean clock arrival at the partition's registers, and one budget serves
all four instances, both corners and the modes shown. The top's need for the maximum is the latest
arrival at any of the group's pins for an input, and for an output the longest time from a pin to
the capture edge at the hub's register, less the setup uncertainty. For the minimum it is the
earliest arrival, or the shortest time to the hub's hold requirement plus the hold uncertainty. The
partition's need is the figure at which its own worst path through those pins has no slack left. The
net at each pin counts as outside the partition. The slack that remains between the two needs is
split in half, and the budget is rounded to the nearest 5 ps, a tie going to the top. The floor of
each side is 30 ps of setup and 10 ps of hold margin, the clock uncertainty rounded up to 5 ps.
Where the two needs overlap no budget closes, so the budget stays as before and each side short of
it must gain the difference. The deciding instances are those of the top's need and of the
partition's. Slacks are the worst of each instance's flat paths through the group's pins, in ps,
over both corners and the modes shown.

.. list-table:: Partition port budgets from flat timing (ps)
   :header-rows: 1

   * - ports
     - direction
     - before (min, max)
     - after (min, max)
     - deciding instance, top / partition (setup, hold)
     - nw slack (setup / hold)
     - ne slack (setup / hold)
     - sw slack (setup / hold)
     - se slack (setup / hold)
     - partition margin (setup / hold)
     - top margin (setup / hold)
   * - ``feed_*``
     - in
     - 10, 670
     - 10 kept, 635
     - ne / nw, nw / nw
     - 285 / -14
     - 263 / 4
     - 281 / -10
     - 279 / -8
     - 127 / 12
     - 123 / -26
   * - ``win_*``
     - in
     - 25, 510
     - 15, 540
     - nw / nw, se / sw
     - 659 / 56
     - 664 / 59
     - 679 / 46
     - 680 / 46
     - 328 / 21
     - 326 / 22
   * - ``win_*``
     - out
     - 0, 490
     - 0 kept, 615
     - sw / sw, ne / sw
     - 334 / -2
     - 384 / -5
     - 299 / 6
     - 322 / 5
     - 144 / 12
     - 141 / -63
   * - ``rcv_*``
     - in
     - 25, 510
     - 25, 535
     - ne / nw, nw / nw
     - 553 / 40
     - 524 / 60
     - 551 / 42
     - 534 / 48
     - 234 / 19
     - 231 / 19
   * - ``rcv_*``
     - out
     - 0, 490
     - 0 kept, 450
     - se / ne, nw / se
     - 773 / 21
     - 698 / 57
     - 771 / 20
     - 710 / 45
     - 346 / 17
     - 346 / -24
   * - ``lat_*``
     - in
     - 25, 510
     - 5, 535
     - ne / ne, sw / nw
     - 632 / 65
     - 615 / 78
     - 668 / 49
     - 646 / 63
     - 307 / 22
     - 304 / 25
   * - ``lat_*``
     - out
     - 0, 490
     - 0 kept, 435
     - se / sw, ne / se
     - 642 / -7
     - 665 / -10
     - 643 / 11
     - 648 / 8
     - 263 / 6
     - 263 / -111
   * - ``time_*``
     - in
     - 25, 510
     - 15, 535
     - ne / ne, sw / se
     - 599 / 40
     - 556 / 50
     - 612 / 29
     - 616 / 35
     - 276 / 10
     - 273 / 14
   * - ``ring_in_*``
     - in
     - 25, 510
     - 20, 600
     - se / sw, nw / nw
     - 566 / 36
     - 496 / 48
     - 322 / 149
     - 309 / 143
     - 151 / 16
     - 150 / 18
   * - ``ring_out_*``
     - out
     - 0, 490
     - -10, 640
     - sw / ne, se / nw
     - 471 / 115
     - 322 / 149
     - 309 / 143
     - 465 / 23
     - 145 / 3
     - 145 / 1
   * - ``event_*``
     - out
     - 0, 490
     - 0 kept, 480
     - ne / se, nw / nw
     - 757 / 4
     - 642 / 44
     - 728 / 17
     - 647 / 56
     - 304 / 11
     - 306 / -57
   * - ``rst_n``
     - in
     - 25, 510
     - 20, 505
     - ne / nw, se / se
     - 531 / 52
     - 498 / 75
     - 570 / 40
     - 580 / 36
     - 245 / 18
     - 249 / 16
   * - ``scan_*`` (func)
     - in
     - 10, 500
     - 0, 570
     - se / se, sw / sw
     - 214 / 91
     - 72 / 154
     - 251 / 84
     - 31 / 174
     - 7 / 38
     - 3 / 39
   * - ``scan_*`` (shift)
     - in
     - 10, 5000
     - -5, 7460
     - se / se, sw / sw
     - 4435 / 83
     - 4293 / 146
     - 4471 / 81
     - 4252 / 167
     - 2121 / 40
     - 2123 / 39
   * - ``scan_*`` (func)
     - out
     - 0, 500
     - 10, 510
     - sw / nw, ne / se
     - 169 / 227
     - 271 / 176
     - 181 / 240
     - 256 / 194
     - 86 / 85
     - 81 / 86
   * - ``scan_*`` (shift)
     - out
     - 0, 5000
     - 10, 7420
     - sw / nw, ne / se
     - 4349 / 241
     - 4451 / 200
     - 4361 / 271
     - 4435 / 202
     - 2172 / 96
     - 2175 / 93

No hold budget closes for ``feed_*`` (in): the two sides' needs overlap by 15 ps, and the flat hold
slack is negative in nw (-14 ps), sw (-10 ps) and se (-8 ps). The minimum stays at 10 ps, where the
top must gain 26 ps (36 ps with the 10 ps floor) and the partition keeps 12 ps.

No hold budget closes for ``win_*`` (out): the two sides' needs overlap by 51 ps, and the flat hold
slack is negative in nw (-2 ps) and ne (-5 ps). The minimum stays at 0 ps, where the top must gain
63 ps (73 ps with the 10 ps floor) and the partition keeps 12 ps.

No hold budget closes for ``rcv_*`` (out): the two sides' needs overlap by 7 ps, although every
instance's flat paths pass, because different pins set the two needs (the top's in nw, the
partition's in se). The minimum stays at 0 ps, where the top must gain 24 ps (34 ps with the 10 ps
floor) and the partition keeps 17 ps.

No hold budget closes for ``lat_*`` (out): the two sides' needs overlap by 105 ps, and the flat hold
slack is negative in nw (-7 ps) and ne (-10 ps). The minimum stays at 0 ps, where the top must gain
111 ps (121 ps with the 10 ps floor) and the partition keeps 6 ps.

No hold budget closes for ``event_*`` (out): the two sides' needs overlap by 46 ps, although every
instance's flat paths pass, because different pins set the two needs (the top's in nw, the
partition's in nw). The minimum stays at 0 ps, where the top must gain 57 ps (67 ps with the 10 ps
floor) and the partition keeps 11 ps.

The budget closes below a side's floor for ``ring_out_*`` (out) hold and ``scan_*`` (in, func)
setup.
