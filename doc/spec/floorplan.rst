Floorplan
=========

This chapter shows where the units of the image sit on the die after place
and route of the committed seed 1 at cf25f77 (run record *Whole image after
the lane report queue*). The flow places the image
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
use. Lane 1 fills the middle rows from the left edge to the centre, lane 0
the right half of the middle rows and lane 2 the bottom rows. The storage
side sits along the top edge next to the eMMC banks, and the link at the
left edge in the upper middle rows, near its pins in banks 6 and 7. The
scheduler and the control unit sit between the storage side and the lanes,
right of the link. The rows of the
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
     - 10,700
     - 7,740
     - 47
     - 14 to 85
     - 37 to 73
   * - lane 0
     - 10,221
     - 7,718
     - 47
     - 32 to 122
     - 33 to 81
   * - lane 2
     - 10,201
     - 7,717
     - 47
     - 10 to 91
     - 65 to 92
   * - storage
     - 9,135
     - 6,503
     - 4
     - 21 to 115
     - 3 to 29
   * - link
     - 3,120
     - 2,871
     - 7
     - 4 to 38
     - 18 to 42
   * - carry chain ends
     - 2,984
     - 0
     - 0
     - 17 to 117
     - 6 to 92
   * - control
     - 2,279
     - 1,351
     - 1
     - 54 to 83
     - 8 to 27
   * - scheduler
     - 1,915
     - 1,432
     - 2
     - 34 to 93
     - 9 to 39
   * - top level and clocks
     - 854
     - 427
     - 0
     - 40 to 108
     - 9 to 33

.. list-table:: Logic cells by region
   :header-rows: 1

   * - Region
     - Logic cells
     - Used
     - Main units
   * - top left
     - 4,672 of 9,184
     - 51%
     - storage 2,281, link 1,732, carry chain ends 334
   * - top centre
     - 6,399 of 9,408
     - 68%
     - storage 2,802, control 2,176, scheduler 488
   * - top right
     - 4,897 of 8,960
     - 55%
     - storage 3,877, top level and clocks 311, carry chain ends 262
   * - middle left
     - 6,231 of 9,512
     - 66%
     - lane 1 3,221, link 1,322, lane 0 1,015
   * - middle centre
     - 6,648 of 9,744
     - 68%
     - lane 1 4,935, scheduler 868, lane 0 422
   * - middle right
     - 5,947 of 9,280
     - 64%
     - lane 0 5,123, carry chain ends 416, lane 1 197
   * - bottom left
     - 5,238 of 9,184
     - 57%
     - lane 2 4,526, carry chain ends 334, lane 1 257
   * - bottom centre
     - 6,432 of 9,408
     - 68%
     - lane 2 4,351, lane 1 1,603, carry chain ends 386
   * - bottom right
     - 4,945 of 8,960
     - 55%
     - lane 0 3,273, lane 2 959, carry chain ends 388

.. list-table:: Block RAM columns
   :header-rows: 1

   * - Column
     - DP16KD
     - Units
   * - 4
     - 2
     - lane 1 1, lane 2 1
   * - 6
     - 2
     - lane 1 1, lane 2 1
   * - 8
     - 3
     - lane 1 1, link 1, lane 2 1
   * - 10
     - 2
     - lane 2 1, lane 0 1
   * - 13
     - 3
     - lane 1 1, link 1, lane 2 1
   * - 15
     - 3
     - lane 2 2, lane 0 1
   * - 17
     - 2
     - lane 2 1, lane 0 1
   * - 19
     - 2
     - lane 2 1, lane 0 1
   * - 22
     - 3
     - lane 2 2, lane 0 1
   * - 24
     - 3
     - link 1, lane 2 1, lane 1 1
   * - 26
     - 3
     - link 1, lane 2 1, lane 1 1
   * - 28
     - 3
     - lane 1 1, lane 0 1, link 1
   * - 31
     - 4
     - lane 2 2, lane 0 1, link 1
   * - 33
     - 3
     - lane 1 1, lane 2 1, link 1
   * - 35
     - 2
     - lane 1 1, lane 2 1
   * - 37
     - 3
     - lane 2 1, lane 0 1, scheduler 1
   * - 40
     - 3
     - storage 1, lane 2 1, lane 1 1
   * - 42
     - 3
     - lane 1 1, scheduler 1, lane 0 1
   * - 44
     - 2
     - lane 1 1, lane 2 1
   * - 46
     - 2
     - lane 1 1, lane 2 1
   * - 49
     - 2
     - lane 0 1, lane 2 1
   * - 51
     - 3
     - lane 1 1, storage 1, lane 2 1
   * - 53
     - 3
     - lane 2 2, lane 1 1
   * - 55
     - 4
     - lane 2 2, lane 1 2
   * - 58
     - 4
     - lane 1 2, lane 2 2
   * - 60
     - 3
     - lane 1 2, lane 2 1
   * - 62
     - 3
     - lane 1 2, lane 2 1
   * - 64
     - 4
     - lane 1 2, lane 2 2
   * - 69
     - 4
     - lane 2 2, lane 0 1, control 1
   * - 71
     - 4
     - lane 1 2, lane 2 2
   * - 73
     - 4
     - lane 1 2, lane 2 2
   * - 75
     - 4
     - lane 0 2, lane 2 2
   * - 78
     - 4
     - lane 0 2, lane 1 1, lane 2 1
   * - 80
     - 4
     - lane 0 2, lane 1 1, lane 2 1
   * - 82
     - 3
     - lane 0 2, lane 2 1
   * - 84
     - 3
     - lane 1 1, lane 0 1, lane 2 1
   * - 87
     - 4
     - lane 1 1, lane 0 1, lane 2 1, storage 1
   * - 89
     - 4
     - lane 1 2, lane 2 1, lane 0 1
   * - 91
     - 2
     - lane 1 1, lane 0 1
   * - 93
     - 2
     - lane 1 1, lane 0 1
   * - 96
     - 3
     - lane 1 1, storage 1, lane 0 1
   * - 98
     - 3
     - lane 1 2, lane 0 1
   * - 100
     - 2
     - lane 0 2
   * - 102
     - 4
     - lane 0 3, lane 1 1
   * - 105
     - 3
     - lane 1 2, lane 0 1
   * - 107
     - 3
     - lane 0 3
   * - 109
     - 2
     - lane 1 1, lane 0 1
   * - 111
     - 2
     - lane 0 2
   * - 114
     - 3
     - lane 0 2, lane 1 1
   * - 116
     - 3
     - lane 0 2, lane 1 1
   * - 118
     - 3
     - lane 0 2, lane 1 1
   * - 120
     - 3
     - lane 0 3

