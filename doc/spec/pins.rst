Pins and banks
==============

The image sits in an LFE5U-85F in the CABGA381 package, speed grade 8. The
link pairs are on the left side (banks 6 and 7) at 2.5 V, because the
board-to-board connector is there and only the left and right banks have true
LVDS outputs. The four eMMC devices are on the top side (banks 0 and 1) at
1.8 V. The quad-SPI target, the board controller and the status pins are on
the right side (banks 2 and 3) at 3.3 V, and the configuration flash keeps
its sysCONFIG pins in bank 8. Every ball below is taken from the Trellis
package database, and ``make pins`` checks the LPF against it.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 14 58

   * - Bank
     - Side
     - VCCIO
     - Used / bonded
     - Use
   * - 0
     - top
     - 1.8 V
     - 22 / 27
     - eMMC 0 and 1
   * - 1
     - top
     - 1.8 V
     - 22 / 33
     - eMMC 2 and 3
   * - 2
     - right
     - 3.3 V
     - 8 / 34
     - quad-SPI target, board controller interrupt, board reset
   * - 3
     - right
     - 3.3 V
     - 12 / 33
     - status LEDs, eMMC power enables, spares
   * - 6
     - left
     - 2.5 V
     - 9 / 33
     - TX data pairs 0 to 7, oscillator
   * - 7
     - left
     - 2.5 V
     - 4 / 32
     - TX clock pair, RX clock pair, RX data pairs
   * - 8
     - bottom
     - 3.3 V
     - 5 / 13
     - configuration flash

A differential pair counts as one port in the LPF, on its true (A) ball. The
complement (B) ball of the same I/O cell is taken by the pair, which is why
bank 6 holds 16 balls of TX data but shows nine ports.

eMMC on the top side
--------------------

The requirements place the eMMC devices on the top and bottom sides. The
package decides otherwise: CABGA381 bonds no general-purpose I/O on the
bottom side. The only bottom balls are the 13 of bank 8, and those are the
sysCONFIG pins that the configuration flash needs. We keep the package as
the governing figure and put all four devices on the top side.

The arithmetic is:

* Each device needs CLK, CMD, DAT0 to DAT7 and RST_N, which is 11 balls, so
  four devices need 44.
* Bank 0 bonds 27 balls and bank 1 bonds 33, which is 60 on the top side.
* Devices 0 and 1 take 22 balls of bank 0 and devices 2 and 3 take 22 of
  bank 1, leaving 16 top-side balls free.

Both top banks run at 1.8 V, so no device straddles two supplies. CMD and
DAT0 to DAT7 have the internal pull-up enabled (``PULLMODE=UP``), which the
bus needs while no one drives it. Note that the internal pull-up is weaker
than the usual board resistor, so the board should still fit its own.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10 10 10 10 10

   * - Device
     - CLK
     - CMD
     - DAT0
     - DAT1
     - DAT2
     - DAT3
     - DAT4
     - DAT5
     - DAT6
     - DAT7
     - RST_N
   * - eMMC 0
     - A6
     - B6
     - E6
     - D6
     - E7
     - D7
     - C6
     - C7
     - E8
     - D8
     - C8
   * - eMMC 1
     - B8
     - A7
     - A8
     - D9
     - E9
     - C9
     - D10
     - E10
     - B9
     - C10
     - A9
   * - eMMC 2
     - D11
     - E11
     - B12
     - C12
     - D12
     - E12
     - A12
     - A13
     - B13
     - C13
     - D13
   * - eMMC 3
     - E13
     - A14
     - C14
     - D14
     - E14
     - A15
     - B15
     - C15
     - D15
     - E15
     - A16

All eMMC pins are LVCMOS18. CLK and CMD use the fast slew rate.

Link
----

The TX data pairs use the eight A/B pairs of bank 6, one pair per I/O cell,
so each is a true LVDS output. Nine output pairs do not fit in bank 6, so
the TX clock pair goes to bank 7, and the edge clock reaches it through the
edge-clock bridge (see the clocks specification, section Edge clock). The
RX clock arrives on PCLKT7_1, a primary clock input, so it can drive the rx
domain without fabric routing. The receive pairs use the internal 100 ohm
termination (``DIFFRESISTOR=100``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 10 36

   * - Port
     - True ball
     - Complement
     - Bank
     - Note
   * - ``tx_data_p[0]``
     - G2
     - F1
     - 6
     -
   * - ``tx_data_p[1]``
     - J4
     - J5
     - 6
     -
   * - ``tx_data_p[2]``
     - K2
     - J1
     - 6
     -
   * - ``tx_data_p[3]``
     - K4
     - K5
     - 6
     - K5 is also VREF1_6, unused as a reference
   * - ``tx_data_p[4]``
     - M4
     - N5
     - 6
     -
   * - ``tx_data_p[5]``
     - N3
     - M3
     - 6
     -
   * - ``tx_data_p[6]``
     - N2
     - M1
     - 6
     -
   * - ``tx_data_p[7]``
     - P1
     - P2
     - 6
     -
   * - ``tx_clock_p``
     - H4
     - G5
     - 7
     - forwarded 150 MHz clock
   * - ``rx_clock_p``
     - G3
     - F3
     - 7
     - PCLKT7_1
   * - ``rx_data_p[0]``
     - A2
     - B1
     - 7
     -
   * - ``rx_data_p[1]``
     - C1
     - D1
     - 7
     -

The skew of the eight data pairs and the clock pair at the SoC is held
against the SoC receiver window, which is an assumed figure until the SoC
team confirms it. The budget is in the chapter Interface timing. Because
the clock pair is in bank 7, the budget carries an assumed skew from bank 6
to bank 7 through the edge-clock bridge, for which we found no data sheet
figure. It leaves 0.40 ns and holds for a bridge skew under 0.80 ns. nextpnr
gives the bridge, the edge clock branches and the output connections no
routed skew, so the budget rests on assumed figures until the bridge skew,
the board trace lengths and the device's own output skew are known.

Oscillator, control and board pins
----------------------------------

The 25 MHz oscillator is on P3, which is LLC_GPLL0T_IN, the dedicated input
of the lower-left PLL. It is LVCMOS25 because bank 6 runs at 2.5 V for the
LVDS outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 36

   * - Port
     - Ball
     - Bank
     - Standard
     - Note
   * - ``osc_25m``
     - P3
     - 6
     - LVCMOS25
     - LLC_GPLL0T_IN
   * - ``qspi_sck``
     - D18
     - 2
     - LVCMOS33
     - sampled by the ctrl clock
   * - ``qspi_cs_n``
     - E17
     - 2
     - LVCMOS33
     -
   * - ``qspi_io[0]`` to ``qspi_io[3]``
     - E18, F18, F17, G18
     - 2
     - LVCMOS33
     - bidirectional
   * - ``board_irq_n``
     - H18
     - 2
     - LVCMOS33
     - held high, no interrupt source yet
   * - ``board_reset_n``
     - H17
     - 2
     - LVCMOS33
     - internal pull-up
   * - ``led[0]`` to ``led[3]``
     - N19, N20, P19, P18
     - 3
     - LVCMOS33
     - see below
   * - ``emmc_power_enable[0]`` to ``[3]``
     - P20, R20, T20, U20
     - 3
     - LVCMOS33
     - driven high
   * - ``spare[0]`` to ``spare[3]``
     - T19, R18, U19, T18
     - 3
     - LVCMOS33
     - inputs, internal pull-down
   * - ``flash_cs_n``
     - R2
     - 8
     - LVCMOS33
     - CSSPIN
   * - ``flash_mosi``
     - W2
     - 8
     - LVCMOS33
     - MOSI (D0)
   * - ``flash_miso``
     - V2
     - 8
     - LVCMOS33
     - MISO (D1)
   * - ``flash_wp_n``
     - Y2
     - 8
     - LVCMOS33
     - D2, held high
   * - ``flash_hold_n``
     - W1
     - 8
     - LVCMOS33
     - D3, held high

The flash clock has no ball in the LPF. The control unit drives MCLK
through the USRMCLK primitive after configuration. WP_N and HOLD_N stay high,
because the update engine protects the golden image with the flash's own
block-protect bits and never needs the pins.

LED 0 shows both PLLs locked, LED 1 dec out of reset and LED 2 link up.
LED 3 stays off.

Pin check
---------

``syn/check_pins.py`` reads the LPF and the package database
(``iodb.json`` of the LFE5U-85F) and fails on any of these:

* a ball that is not a user I/O of CABGA381, or is used twice
* a port in the wrong bank, or an I/O standard that does not match the
  bank's VCCIO
* an LVDS port that is not on an A ball, whose complement is used by
  another port, or whose pair differs from the table above
* the oscillator off LLC_GPLL0T_IN, the RX clock off PCLKT7_1, or a flash
  pin off its sysCONFIG function
* a port with a LOCATE but no IOBUF or the reverse, a line it does not
  understand, and, with the netlist given, a top-level port without a pin

``make pins`` runs it on the synthesized netlist. Run record
2026-12-20-top-synth shows it failing on six wrong LPFs and passing on the
committed one.
