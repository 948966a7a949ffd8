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
     - -35, 525
     - ne, nw
     - 299 / -19
     - 290 / -12
     - 278 / -6
     - 276 / -6
     - 240 / -39
   * - ``win_*``
     - in
     - 25, 510
     - 25, 255
     - nw, sw
     - 550 / 57
     - 552 / 43
     - 651 / 34
     - 648 / 36
     - 531 / 24
   * - ``win_*``
     - out
     - 0, 490
     - -130, 465
     - ne, se
     - 335 / -26
     - 326 / -17
     - 347 / -8
     - 336 / -14
     - 212 / -116
   * - ``rcv_*``
     - in
     - 25, 510
     - 5, 335
     - sw, nw
     - 552 / 5
     - 616 / 12
     - 522 / 44
     - 562 / 37
     - 485 / -13
   * - ``rcv_*``
     - out
     - 0, 490
     - -55, 85
     - ne, sw
     - 770 / 28
     - 731 / 58
     - 825 / 0
     - 795 / 20
     - 719 / -45
   * - ``lat_*``
     - in
     - 25, 510
     - 10, 325
     - sw, nw
     - 675 / 17
     - 584 / 60
     - 554 / 79
     - 609 / 53
     - 552 / 6
   * - ``lat_*``
     - out
     - 0, 490
     - -130, 215
     - nw, sw
     - 586 / -16
     - 628 / -30
     - 642 / -24
     - 617 / -6
     - 531 / -118
   * - ``time_*``
     - in
     - 25, 510
     - 10, 290
     - sw, ne
     - 513 / 43
     - 526 / 16
     - 510 / 35
     - 551 / 25
     - 480 / -4
   * - ``ring_in_*``
     - in
     - 25, 510
     - 20, 500
     - sw, nw
     - 489 / 35
     - 479 / 39
     - 238 / 167
     - 231 / 140
     - 201 / 18
   * - ``ring_out_*``
     - out
     - 0, 490
     - -35, 560
     - ne, se
     - 348 / 90
     - 238 / 167
     - 231 / 140
     - 457 / 37
     - 161 / -19
   * - ``event_*``
     - out
     - 0, 490
     - -75, 135
     - se, sw
     - 612 / 28
     - 568 / 51
     - 641 / 8
     - 539 / 54
     - 476 / -61
   * - ``rst_n``
     - in
     - 25, 510
     - 30, 265
     - sw, se
     - 392 / 64
     - 392 / 58
     - 405 / 72
     - 435 / 49
     - 378 / 37
   * - ``scan_*`` (func)
     - in
     - 10, 500
     - 35, 585
     - ne, nw
     - 188 / 53
     - 123 / 73
     - 155 / 95
     - 202 / 125
     - 120 / 43
   * - ``scan_*`` (shift)
     - in
     - 10, 5000
     - 35, 5380
     - ne, nw
     - 4414 / 70
     - 4315 / 124
     - 4347 / 103
     - 4393 / 132
     - 4314 / 62
   * - ``scan_*`` (func)
     - out
     - 0, 500
     - 95, 520
     - nw, se
     - 145 / 209
     - 178 / 175
     - 230 / 198
     - 236 / 180
     - 96 / 146
   * - ``scan_*`` (shift)
     - out
     - 0, 5000
     - 100, 5320
     - nw, se
     - 4354 / 249
     - 4386 / 176
     - 4438 / 190
     - 4444 / 172
     - 4307 / 143

No single budget closes in all four contexts for ``feed_*`` (in), ``win_*`` (out), ``rcv_*`` (in), ``rcv_*`` (out), ``lat_*`` (out), ``time_*`` (in), ``ring_out_*`` (out), ``event_*`` (out).
