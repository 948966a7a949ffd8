.. Written by scripts/rebudget.py (make rebudget) from build/flat_timing_r8/flat_timing.csv.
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
     - 10 kept, 650
     - nw / nw, nw / nw
     - 278 / -10
     - 288 / -2
     - 280 / -5
     - 282 / -8
     - 112 / 11
     - 116 / -35
   * - ``win_*``
     - in
     - 25, 510
     - 25 kept, 485
     - sw / nw, nw / sw
     - 786 / -10
     - 780 / 0
     - 777 / -6
     - 781 / -8
     - 385 / 30
     - 383 / -44
   * - ``win_*``
     - out
     - 0, 490
     - 5, 675
     - ne / sw, se / se
     - 212 / 98
     - 213 / 57
     - 192 / 93
     - 227 / 95
     - 85 / 18
     - 86 / 15
   * - ``rcv_*``
     - in
     - 25, 510
     - 25 kept, 485
     - ne / nw, nw / nw
     - 678 / -14
     - 635 / 2
     - 672 / -10
     - 655 / -7
     - 286 / 18
     - 289 / -44
   * - ``rcv_*``
     - out
     - 0, 490
     - 20, 500
     - ne / ne, sw / se
     - 657 / 88
     - 599 / 119
     - 682 / 77
     - 620 / 102
     - 300 / 36
     - 299 / 35
   * - ``lat_*``
     - in
     - 25, 510
     - 25 kept, 480
     - ne / ne, sw / sw
     - 754 / 1
     - 728 / 20
     - 762 / -3
     - 764 / 2
     - 361 / 42
     - 363 / -46
   * - ``lat_*``
     - out
     - 0, 490
     - 0 kept, 470
     - nw / sw, ne / se
     - 522 / 61
     - 604 / 57
     - 542 / 64
     - 594 / 61
     - 229 / 6
     - 234 / -7
   * - ``time_*``
     - in
     - 25, 510
     - 25 kept, 480
     - se / ne, nw / sw
     - 706 / -12
     - 675 / -3
     - 716 / -11
     - 715 / -8
     - 331 / 19
     - 336 / -46
   * - ``ring_in_*``
     - in
     - 25, 510
     - 25 kept, 590
     - se / se, nw / nw
     - 687 / -8
     - 622 / 1
     - 420 / 143
     - 347 / 141
     - 174 / 20
     - 169 / -45
   * - ``ring_out_*``
     - out
     - 0, 490
     - 20, 630
     - se / ne, se / nw
     - 377 / 173
     - 420 / 143
     - 347 / 141
     - 335 / 70
     - 158 / 34
     - 160 / 30
   * - ``event_*``
     - out
     - 0, 490
     - 15, 530
     - se / ne, nw / nw
     - 675 / 64
     - 520 / 108
     - 638 / 75
     - 535 / 110
     - 254 / 26
     - 258 / 31
   * - ``rst_n``
     - in
     - 25, 510
     - 25 kept, 445
     - ne / nw, nw / se
     - 630 / -4
     - 618 / 13
     - 650 / -4
     - 653 / -4
     - 306 / 22
     - 307 / -34
   * - ``scan_*`` (func)
     - in
     - 10, 500
     - 0, 640
     - se / sw, sw / se
     - 379 / 56
     - 196 / 153
     - 371 / 57
     - 226 / 144
     - 81 / 24
     - 80 / 27
   * - ``scan_*`` (shift)
     - in
     - 10, 5000
     - 0, 7530
     - ne / sw, sw / ne
     - 4586 / 72
     - 4403 / 151
     - 4578 / 61
     - 4432 / 148
     - 2194 / 31
     - 2194 / 27
   * - ``scan_*`` (func)
     - out
     - 0, 500
     - 15, 530
     - sw / sw, ne / se
     - 160 / 243
     - 254 / 187
     - 166 / 242
     - 254 / 200
     - 69 / 91
     - 71 / 88
   * - ``scan_*`` (shift)
     - out
     - 0, 5000
     - 5, 7430
     - sw / sw, ne / se
     - 4354 / 246
     - 4447 / 204
     - 4359 / 263
     - 4447 / 216
     - 2165 / 93
     - 2168 / 97

No hold budget closes for ``feed_*`` (in): the two sides' needs overlap by 24 ps, and the flat hold
slack is negative in nw (-10 ps), ne (-2 ps), sw (-5 ps) and se (-8 ps). The minimum stays at 10 ps,
where the top must gain 35 ps (45 ps with the 10 ps floor) and the partition keeps 11 ps.

No hold budget closes for ``win_*`` (in): the two sides' needs overlap by 14 ps, and the flat hold
slack is negative in nw (-10 ps), sw (-6 ps) and se (-8 ps). The minimum stays at 25 ps, where the
top must gain 44 ps (54 ps with the 10 ps floor) and the partition keeps 30 ps.

No hold budget closes for ``rcv_*`` (in): the two sides' needs overlap by 25 ps, and the flat hold
slack is negative in nw (-14 ps), sw (-10 ps) and se (-7 ps). The minimum stays at 25 ps, where the
top must gain 44 ps (54 ps with the 10 ps floor) and the partition keeps 18 ps.

No hold budget closes for ``lat_*`` (in): the two sides' needs overlap by 5 ps, and the flat hold
slack is negative in sw (-3 ps). The minimum stays at 25 ps, where the top must gain 46 ps (56 ps
with the 10 ps floor) and the partition keeps 42 ps.

No hold budget closes for ``lat_*`` (out): the two sides' needs overlap by 1 ps, although every
instance's flat paths pass, because different pins set the two needs (the top's in ne, the
partition's in se). The minimum stays at 0 ps, where the top must gain 7 ps (17 ps with the 10 ps
floor) and the partition keeps 6 ps.

No hold budget closes for ``time_*`` (in): the two sides' needs overlap by 27 ps, and the flat hold
slack is negative in nw (-12 ps), ne (-3 ps), sw (-11 ps) and se (-8 ps). The minimum stays at 25
ps, where the top must gain 46 ps (56 ps with the 10 ps floor) and the partition keeps 19 ps.

No hold budget closes for ``ring_in_*`` (in): the two sides' needs overlap by 25 ps, and the flat
hold slack is negative in nw (-8 ps). The minimum stays at 25 ps, where the top must gain 45 ps (55
ps with the 10 ps floor) and the partition keeps 20 ps.

No hold budget closes for ``rst_n`` (in): the two sides' needs overlap by 13 ps, and the flat hold
slack is negative in nw (-4 ps), sw (-4 ps) and se (-4 ps). The minimum stays at 25 ps, where the
top must gain 34 ps (44 ps with the 10 ps floor) and the partition keeps 22 ps.
