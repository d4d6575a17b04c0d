Floorplan
=========

This chapter shows where the units of the image sit on the die after place
and route of the committed seed 1 at 1f462b4 (run record *Whole image after
the handshake synchronizers lost their reset*). The flow places the image
freely, with no region constraint, so the floorplan is the outcome of the
placer and changes with the seed and the netlist. The tables come from ``make floorplan SEED=1`` (``syn/floorplan.py``), which
reads nextpnr's routed netlist and the device's tile grid.

.. image:: floorplan-seed1.png
   :alt: placement of seed 1, one square per logic tile coloured by the unit that owns most of its cells

Each square of the picture is one logic tile coloured by the unit that owns
most of its cells. Block RAM tiles are outlined in white, and I/O and PLL
tiles in yellow. The link pairs are on the left side, the eMMC devices on
the top side and the quad-SPI target on the right side (chapter Pins and
banks).

The three lanes take most of the die and all but 14 of the 155 block RAMs in
use. Lane 2 fills the right half of the upper middle rows, lane 1 the lower
left and lane 0 the lower right. The storage side sits along the top edge
next to the eMMC banks, and the link at the left edge in the middle rows,
near its pins in banks 6 and 7. The scheduler and the control unit sit
between the storage side and the lanes, right of the link. The rows of the
unit table give the span of the middle 90% of each unit's logic cells, in
tile columns (2 to 124, left to right) and rows (2 to 93, top to bottom).
The cells that nextpnr adds to start or split a carry chain are counted on
their own.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - DP16KD
     - Columns (5% to 95%)
     - Rows (5% to 95%)
   * - lane 1
     - 10,489
     - 7,740
     - 47
     - 5 to 71
     - 47 to 91
   * - lane 2
     - 10,432
     - 7,717
     - 47
     - 58 to 121
     - 14 to 72
   * - lane 0
     - 10,200
     - 7,718
     - 47
     - 30 to 117
     - 57 to 91
   * - storage
     - 9,496
     - 6,628
     - 4
     - 17 to 91
     - 3 to 28
   * - link
     - 3,084
     - 2,875
     - 7
     - 6 to 38
     - 29 to 53
   * - carry chain ends
     - 2,984
     - 0
     - 0
     - 10 to 118
     - 6 to 90
   * - control
     - 2,187
     - 1,281
     - 1
     - 35 to 61
     - 25 to 40
   * - scheduler
     - 1,907
     - 1,432
     - 2
     - 35 to 79
     - 16 to 51
   * - top level and clocks
     - 589
     - 360
     - 0
     - 24 to 57
     - 30 to 50

.. list-table:: Logic cells by region
   :header-rows: 1

   * - Region
     - Logic cells
     - Used
     - Main units
   * - top left
     - 4,254 of 9,184
     - 46%
     - storage 3,314, link 323, control 303
   * - top centre
     - 6,401 of 9,408
     - 68%
     - storage 4,841, control 660, scheduler 471
   * - top right
     - 4,513 of 8,960
     - 50%
     - lane 2 3,048, storage 1,215, carry chain ends 246
   * - middle left
     - 6,133 of 9,512
     - 64%
     - link 2,692, lane 1 2,071, carry chain ends 452
   * - middle centre
     - 6,486 of 9,744
     - 67%
     - lane 1 2,572, scheduler 1,107, lane 2 1,055
   * - middle right
     - 5,847 of 9,280
     - 63%
     - lane 2 4,610, lane 0 876, carry chain ends 354
   * - bottom left
     - 5,995 of 9,184
     - 65%
     - lane 1 4,249, lane 0 1,094, carry chain ends 330
   * - bottom centre
     - 6,429 of 9,408
     - 68%
     - lane 0 3,163, lane 1 1,590, lane 2 1,289
   * - bottom right
     - 5,310 of 8,960
     - 59%
     - lane 0 4,848, carry chain ends 412, lane 2 50

.. list-table:: Block RAM columns
   :header-rows: 1

   * - Column
     - DP16KD
     - Units
   * - 4
     - 2
     - lane 1 2
   * - 6
     - 2
     - lane 1 2
   * - 8
     - 2
     - lane 1 2
   * - 10
     - 2
     - lane 1 2
   * - 13
     - 3
     - lane 1 2, link 1
   * - 15
     - 2
     - lane 1 2
   * - 17
     - 3
     - link 1, lane 1 1, lane 0 1
   * - 19
     - 3
     - lane 0 2, link 1
   * - 22
     - 3
     - link 1, lane 2 1, lane 0 1
   * - 24
     - 3
     - link 1, lane 2 1, lane 0 1
   * - 26
     - 3
     - lane 1 2, lane 0 1
   * - 28
     - 3
     - lane 1 1, link 1, lane 0 1
   * - 31
     - 4
     - lane 1 1, link 1, storage 1, lane 0 1
   * - 33
     - 3
     - lane 1 1, lane 2 1, scheduler 1
   * - 35
     - 3
     - lane 1 1, lane 2 1, scheduler 1
   * - 37
     - 3
     - lane 0 2, lane 1 1
   * - 40
     - 3
     - lane 0 2, lane 1 1
   * - 42
     - 4
     - lane 0 2, lane 1 1, control 1
   * - 44
     - 3
     - lane 0 2, lane 1 1
   * - 46
     - 3
     - lane 1 2, lane 2 1
   * - 49
     - 3
     - lane 1 2, lane 2 1
   * - 51
     - 3
     - lane 1 2, lane 2 1
   * - 53
     - 4
     - lane 1 2, lane 2 1, storage 1
   * - 55
     - 3
     - lane 2 2, lane 0 1
   * - 58
     - 3
     - lane 2 2, lane 1 1
   * - 60
     - 3
     - lane 2 2, lane 1 1
   * - 62
     - 3
     - lane 1 2, lane 2 1
   * - 64
     - 3
     - lane 2 2, lane 1 1
   * - 69
     - 4
     - lane 2 2, lane 1 1, lane 0 1
   * - 71
     - 3
     - lane 2 2, lane 0 1
   * - 73
     - 4
     - lane 2 2, lane 0 2
   * - 75
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 78
     - 3
     - lane 2 2, lane 0 1
   * - 80
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 82
     - 3
     - lane 0 2, lane 2 1
   * - 84
     - 3
     - lane 2 2, lane 0 1
   * - 87
     - 3
     - lane 1 1, lane 0 1, storage 1
   * - 89
     - 4
     - lane 0 2, lane 1 1, lane 2 1
   * - 91
     - 4
     - lane 0 2, lane 1 1, lane 2 1
   * - 93
     - 3
     - lane 0 2, lane 2 1
   * - 96
     - 3
     - lane 1 1, lane 0 1, storage 1
   * - 98
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 100
     - 3
     - lane 0 2, lane 2 1
   * - 102
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 105
     - 4
     - lane 0 3, lane 2 1
   * - 107
     - 4
     - lane 0 3, lane 2 1
   * - 109
     - 2
     - lane 0 1, lane 2 1
   * - 111
     - 2
     - lane 1 1, lane 2 1
   * - 114
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 116
     - 2
     - lane 2 2
   * - 118
     - 2
     - lane 2 2
   * - 120
     - 2
     - lane 2 2

