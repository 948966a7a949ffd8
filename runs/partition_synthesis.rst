First synthesis of the partition
================================

The first synthesis of ``ctr_partition`` at the slow corner (LVT, RVT and SLVT, adders mapped by
Yosys without the platform's full-adder map) gave 60,793 cells against the plan's estimate of
25,000 and the 50,000 that the specification's limits plan for, with 11,363 flip-flops against
the planned 8,000.

::

        60793 1.38E+04 cells
        11363 3.31E+03   DFFHQNx1_ASAP7_75t_L
            4  5.5E+03   fakeram_256x128
   Chip area for module '\ctr_partition': 13798.952940

Without the SRAMs the cells take 8,182 um2. The planned L of 155.52 x 146.88 um with its 95.04 x
60.48 um notch leaves 11,478 um2 beside the SRAMs, so the cells alone would fill 71% of it against
the 52% target. Each venue leaf holds about 2,450 flip-flops (three 256-bit slot bitmaps, the head
queue, line registers and holding registers) and about 12,900 cells, and the slot bitmaps' logic
is the largest single part.

The partition was therefore grown to 233.28 x 138.24 um with a 138.24 x 51.84 um notch, which
keeps the SRAM band of 86.4 um and gives two channels of 83.2 um. ``VENUES`` was kept at 4. At 3
the partition would come to about 49,000 cells, nearer both figures, but the block would then
serve twelve venues, not the sixteen that the function requires.

Not checked by this run: timing (no placement yet).
