Interface timing
================

Every external interface has a timing budget. Each one starts from the
routed delays of the committed seed, taken from nextpnr's SDF, and adds the
board, device and tool figures that the SDF cannot give. Figures marked (A)
are assumed and must be replaced by data sheet or board figures. Figures
carried from another chapter name it. ``make interfaces SEED=n`` recomputes
every table from a routed seed and fails when a margin is negative or a
figure is missing. The tables below are those of the committed seed 1 at
cf25f77 (run record *Whole image after the lane report queue*). The method of the transmit, quad-SPI and flash budgets is
given in the run record *Interface budgets on the edge-clock bridge, the
quad-SPI table and the flash's first bit*. The assumed figures live in
``syn/sta/interface_figures.tsv``.

nextpnr-ecp5 0.11.1 gives the dedicated connection from a pad to its input
register a fixed 50 ps and the one from an output register to its pad a
fixed 100 ps, and it gives the branches of the global and edge clocks no
delay at all. The routed skew across the transmit pairs, across the receive
pairs and across the nine inputs of one eMMC device therefore reads zero by
construction, and those three budgets rest on their assumed figures. The
eMMC command, the quad-SPI target and the configuration flash run through
fabric routing, and their routed figures are real.

Link transmit pairs
-------------------

The eight data pairs and the clock pair leave nine ODDRX2F cells that share
one edge clock and one divided system clock. The data pairs are in bank 6
and the clock pair is in bank 7, so the clock pair's ODDRX2F gets the edge
clock through the bridge and through bank 7's own edge clock tree. The
forwarded clock changes with the data, so the SoC samples with its own
phase shift, and the budget is what is left of one 600 Mb/s unit interval
around the SoC's sampling point.

The ODDRX2F window of 0.32 ns is the aligned DDRX2 transmit figure, 0.16 ns
on either side of the forwarded clock (the example in the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section DDR Clock to Out
Constraints for Transmit Interfaces), and we take it to hold for data and
clock on one edge clock tree. We found no data sheet figure for data and
clock in two banks behind the bridge, and nextpnr gives the bridge no
delay. The budget therefore carries an assumed 0.40 ns of skew from bank 6
to bank 7, two and a half times the one-bank figure on either side, because
the bridge adds a buffer and a second tree of about half the left side that
nothing matches to the first. The script reads the banks of the nine pads
from the placement and adds this term whenever the clock pair is not in the
bank of the data pairs.

With the figures below 1.67 - 0.00 - 0.32 - 0.40 - 0.05 - 0.10 - 0.40 =
0.40 ns are left, so the budget holds for any bridge skew under 0.80 ns.
The bridge skew and the SoC receiver window are both assumed. The margin
must be confirmed with a vendor figure for the bridge, or a measurement of
the pin skew on a board, before the pinout is relied on.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - unit interval at 600 Mb/s
     - 1.67
     - derived
   * - edge clock and output route skew across the nine pairs
     - 0.00
     - routed
   * - system clock skew across the nine ODDRX2F (not budgeted)
     - 0.00
     - routed, reported only
   * - ODDRX2F data invalid window
     - 0.32
     - (A) aligned DDRX2 outputs around the forwarded clock, one bank
   * - edge clock bridge skew, data in bank 6, clock in bank 7
     - 0.40
     - (A) no data sheet figure, two and a half times the one-bank half window
   * - link board skew
     - 0.05
     - (A) pairs length-matched on the board
   * - transmit clock jitter
     - 0.10
     - (A) link PLL output, peak to peak
   * - SoC receiver setup and hold window
     - 0.40
     - (A) until the SoC team confirms it
   * - left
     - 0.40
     - margin

Link receive pairs
------------------

The two inbound pairs run at 300 Mb/s on the forwarded 150 MHz clock, and
each pair trains its DELAYF over 128 taps (see the link specification,
section Training patterns). At the least tap the sweep covers 2.56 ns, less
than one unit interval, so in the worst phase the closed part of the eye
sits in the middle of the sweep with a part of an eye on each side. The
longest passing run is then half of what the sweep covers beyond the closed
part, (2.56 - 0.95) / 2 = 0.81 ns, and the sample sits in its middle. The
second margin is the alignment step's allowance of one unit interval
between the two pairs.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - unit interval at 300 Mb/s
     - 3.33
     - derived
   * - SoC transmit skew and jitter
     - 0.30
     - (A) SoC data against its forwarded clock
   * - link board skew
     - 0.05
     - (A) pairs length-matched on the board
   * - IDDRX1F setup and hold
     - 0.60
     - (A)
   * - eye at the IDDRX1F
     - 2.38
     - derived
   * - DELAYF sweep least
     - 2.56
     - (A) 128 taps of 20 ps, the tap range of the storage side
   * - DELAYF tap least
     - 0.02
     - (A) least tap of the storage side
   * - longest passing run, worst phase
     - 0.81
     - derived
   * - receive drift after training
     - 0.20
     - (A) voltage and temperature until the next retrain
   * - left each side of the sample
     - 0.19
     - margin
   * - clock to data offset difference between the two pairs
     - 0.00
     - routed
   * - SoC pair to pair skew
     - 0.20
     - (A)
   * - left of one unit interval between the pairs
     - 3.08
     - margin

eMMC inputs
-----------

The storage side budget (storage side specification, section Timing budget)
assumes 0.1 ns of spread between the nine input delays of one device. The
routed spread from the pads to the IDDR cells and of the capture clock
across them is added to it here, so the worst case of that budget, the
largest spread between devices at the slowest taps, is recomputed with the
routed figure.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - data bit at 50 MHz DDR
     - 10.00
     - derived
   * - eMMC device skew
     - 0.50
     - (A) storage side budget
   * - eMMC board skew
     - 0.30
     - (A) storage side budget
   * - eMMC input delay spread
     - 0.10
     - (A) storage side budget, DELAYF at one setting
   * - pad to IDDR and capture clock spread within one device
     - 0.00
     - routed
   * - eMMC IDDR setup and hold
     - 1.20
     - (A) storage side budget
   * - capture clock jitter
     - 0.30
     - (A) storage side budget
   * - one device's window
     - 7.60
     - derived
   * - eMMC spread left after trims
     - 3.38
     - storage side budget, worst spread at 20 ps taps
   * - eMMC phase quantization
     - 0.14
     - storage side budget, half a phase step
   * - eMMC drift to cover
     - 1.74
     - storage side budget, worst spread at 20 ps taps
   * - left each side, worst spread
     - 0.23
     - margin

eMMC clock and command
----------------------

CLK leaves an ODDR whose rising edge comes half an emmc cycle after the edge
that launches CMD from a fabric register, so CMD has 10 ns before and after
the rising CLK at the pins. The routed figures are those 10 ns after the
difference between the two paths (clock tree, register and route to the
pad), for the worst of the four devices. DAT0 to DAT7 are never driven by
the image.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - CMD launch to CLK rise, ideal
     - 10.00
     - derived
   * - CMD setup at the pins, worst device
     - 6.58
     - routed
   * - CMD hold at the pins, worst device
     - 11.57
     - routed
   * - eMMC board skew
     - 0.30
     - (A) storage side budget
   * - ODDR and fabric output difference
     - 1.00
     - (A) CLK leaves an ODDR, CMD a fabric register
   * - eMMC CMD input setup
     - 3.00
     - (A) HS device timing
   * - eMMC CMD input hold
     - 3.00
     - (A) HS device timing
   * - setup left
     - 2.28
     - margin
   * - hold left
     - 7.27
     - margin

Quad-SPI target
---------------

The target samples SCK, CS_N and IO0 to IO3 on the ctrl clock through one
synchronizer, and takes IO from the same sample as the first SCK high.
That sample falls between the rising edge and one ctrl period after it, so
IO must be stable from the edge until one ctrl period later, and the
routed spread between the six pins comes on top. The controller keeps IO
stable from 20 ns before to 60 ns after each rising edge (interface
document, section Quad-SPI target). That leaves 20 ns for setup and
60 - 20 = 40 ns for hold, before the spread and the skews. The controller's
output skew and the board skew are taken off as well, so the margins also
hold when the controller keeps to the table only at its own pins.

The target drives IO 40 to 90 ns after the rising edge (control unit
specification, section Register access), and the controller samples on the
next rising edge 200 ns later.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - qspi IO stable before SCK rise
     - 20.00
     - interface document, section Quad-SPI target
   * - qspi IO stable after SCK rise
     - 60.00
     - interface document, section Quad-SPI target
   * - one ctrl period of sampling
     - 20.00
     - derived
   * - pad to synchronizer spread across SCK, CS_N and IO
     - 0.87
     - routed
   * - board controller output skew
     - 5.00
     - (A)
   * - control board skew
     - 1.00
     - (A)
   * - input setup left
     - 13.13
     - margin
   * - input hold left
     - 33.13
     - margin
   * - qspi change after edge latest
     - 90.00
     - control unit specification, section Register access
   * - qspi change after edge earliest
     - 40.00
     - control unit specification, section Register access
   * - ctrl clock to IO pad, latest
     - 3.82
     - routed
   * - ctrl clock to IO pad, earliest
     - 2.56
     - routed
   * - LVCMOS33 output buffer
     - 5.00
     - (A) pad and 3.3 V buffer
   * - board controller input setup
     - 10.00
     - (A)
   * - board controller input hold
     - 5.00
     - (A)
   * - output setup left
     - 90.18
     - margin
   * - output hold left
     - 37.56
     - margin

Configuration flash
-------------------

The update engine runs SPI mode 0 at 12.5 MHz. Within a byte, MOSI and the
falling SCK leave together and SCK rises 40 ns later. The first bit of each
byte leaves one ctrl cycle later than that. CS_N falls, MOSI leaves 20 ns
after it and SCK rises 20 ns after MOSI, so CS_N falls 40 ns before the
first SCK rise. At every later byte MOSI changes 20 ns after the falling
SCK and 20 ns before the rising one. The MOSI setup margin therefore starts
from 20 ns, while MOSI never changes sooner than 40 ns after a rising edge.
MISO is sampled 60 ns after the falling edge that launched it (control unit
specification, section SPI timing). nextpnr has no timing model of USRMCLK,
so its delay to the MCLK pin is assumed.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - MOSI launch to SCK rise, first bit of a byte
     - 20.00
     - derived
   * - SCK rise to the next MOSI change
     - 40.00
     - derived
   * - CS_N fall to the first SCK rise
     - 40.00
     - derived
   * - ctrl clock to USRMCLK input, latest
     - 7.37
     - routed
   * - ctrl clock to USRMCLK input, earliest
     - 6.54
     - routed
   * - ctrl clock to MOSI pad, latest
     - 6.87
     - routed
   * - ctrl clock to MOSI pad, earliest
     - 6.09
     - routed
   * - ctrl clock to CS_N pad, latest
     - 6.52
     - routed
   * - USRMCLK to pin
     - 5.00
     - (A) nextpnr has no timing for USRMCLK
   * - flash board skew
     - 1.00
     - (A)
   * - flash input setup
     - 2.00
     - (A) flash data input setup
   * - flash input hold
     - 3.00
     - (A) flash data input hold
   * - flash select setup
     - 5.00
     - (A) CS_N active setup before the first SCK rise
   * - MOSI setup left
     - 16.67
     - margin
   * - MOSI hold left
     - 29.71
     - margin
   * - CS_N setup left
     - 34.02
     - margin
   * - SCK falling edge launch to MISO sample
     - 60.00
     - derived
   * - MISO pad to its register, less the clock
     - 5.76
     - routed
   * - flash clock to output
     - 7.00
     - (A) flash clock low to output valid
   * - MISO setup left
     - 33.87
     - margin