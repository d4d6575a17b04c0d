# Interface budgets on the edge-clock bridge, the quad-SPI table and the flash's first bit

Three of the six interface budgets of `syn/sta/interfaces.py` claimed more
than the image gives.

- **Link transmit.** The only device term was the ODDRX2F window of
  0.32 ns, a figure for data and clock on one edge clock tree. The eight
  data pairs are in bank 6 and the clock pair in bank 7, behind
  ECLKBRIDGECS, and nextpnr gives the bridge and both trees no delay, so
  the routed skew term reads 0.00 by construction. Nothing covered the skew
  from bank 6 to bank 7, and the 0.80 ns margin was that of a one-bank
  layout.
- **Quad-SPI target inputs.** The margin started from "IO set up before the
  SCK rising edge, half a period" (100 ns). The interface document lets the
  controller hold IO only from 20 ns before to 60 ns after the rising edge,
  so the 73.19 ns margin would have stood with no setup at all.
- **Configuration flash.** The budget took 40 ns from MOSI to the SCK rise.
  That holds for bits 1 to 7 of a byte. The first bit of each byte leaves
  one ctrl cycle after CS_N falls or after the falling SCK, and SCK rises
  one cycle later, so it has 20 ns.

## Fix

- The transmit budget reads the bank of each of the nine pads from its
  placed bel (`NEXTPNR_BEL`) and the Trellis package database (`--iodb`,
  `SYN_IODB` in `make interfaces`). When the clock pair is not in the bank
  of the data pairs it adds `ECLKBRIDGECS_bank_to_bank_skew`, assumed at
  0.40 ns. The stored public documentation that we searched (the ECP5 and
  ECP5-5G High-Speed I/O Interface technical note and what was found of the
  family data sheet's switching tables) gives 0.16 ns on either side for
  aligned DDRX2 outputs and no figure for two banks behind the bridge. We
  took two and a half times that one-bank figure, because the bridge adds
  a buffer and a second tree of about half the left side, matched to
  nothing.
- The quad-SPI input budget takes `qspi_IO_stable_before_SCK_rise` (20 ns)
  and `qspi_IO_stable_after_SCK_rise` (60 ns) from the interface table and
  gives two margins. The target takes IO from the same synchronizer sample
  as the first SCK high, which falls between the edge and one ctrl period
  after it, so setup is 20 ns and hold 60 - 20 ns, each less the routed
  spread, the controller's output skew and the board skew.
- The flash budget starts MOSI setup from 20 ns, keeps 40 ns from the SCK
  rise to the next MOSI change for hold, and adds a CS_N setup margin from
  the 40 ns between CS_N falling and the first SCK rise, against an
  assumed flash CS_N setup of 5 ns.

## Run

The image of 7a22019 routed on seed 3 (every clock met, for example sys
154.54 MHz against 150.01 and dec 95.25 against 90.00), with the routed JSON
and SDF linked into `build/syn/seed3`:

    make -o build/syn/seed3/routed.json interfaces SEED=3

It takes 4.4 s and ends with `interface budgets closed`. The script of
7a22019 on the same image gave the "before" column.

| Margin | Before | After |
|---|---|---|
| link transmit, left of one unit interval | 0.797 ns | 0.397 ns |
| quad-SPI input, setup and hold | 73.298 ns | |
| quad-SPI input, setup | | 13.298 ns |
| quad-SPI input, hold | | 33.298 ns |
| flash MOSI setup | 36.820 ns | 16.820 ns |
| flash MOSI hold | 29.791 ns | 29.791 ns |
| flash CS_N setup | | 34.159 ns |

The other margins did not change: link receive 0.193 ns each side and
3.083 ns between the pairs, eMMC inputs 0.230 ns each side, eMMC CMD setup
and hold 2.679 and 7.319 ns, quad-SPI output setup and hold 89.843 and
38.178 ns, flash MISO setup 36.461 ns. Some lines of the report:

    edge clock bridge skew, data in bank 6, clock in bank 7         0.400 ns  (A) no data sheet figure, two and a half times the one-bank half window
    left                                                            0.397 ns  margin
    qspi IO stable before SCK rise                                 20.000 ns  interface document, section Quad-SPI target
    pad to synchronizer spread across SCK, CS_N and IO              0.702 ns  routed
    input setup left                                               13.298 ns  margin
    MOSI launch to SCK rise, first bit of a byte                   20.000 ns  derived
    MOSI setup left                                                16.820 ns  margin

The transmit margin holds for any bridge skew under 0.80 ns. It rests on
two assumed figures, the bridge skew and the SoC receiver window, and must
be confirmed before the pinout is relied on.

## Timing in simulation

The flash timing was read from `rtl/ctrl/flash_engine.sv` and
`rtl/ctrl/usrmclk_out.sv` and then timed in simulation. A wrapper around
`tb_control`, kept outside the repository, timestamped `flash_cs_n`,
`flash_mosi` and the MCLK net during the `control_flash` run (`+seed=2`,
445 transactions, `RESULT PASS checks=659`):

| At the flash pins | Least | Most |
|---|---|---|
| MOSI change to SCK rise, first bit of a byte (1,007 rises) | 20.0 ns | |
| MOSI change to SCK rise, bits 1 to 7 (2,278 rises) | 40.0 ns | 40.0 ns |
| falling SCK to the first-bit MOSI change of a later byte (562 bytes) | 20.0 ns | 20.0 ns |
| CS_N fall to the first SCK rise | 40.0 ns | 40.0 ns |
| SCK rise to the next MOSI change | 40.0 ns | |
| SCK high, SCK low | 40.0 ns | |

Every MOSI change after CS_N fell came 20 ns after it. The only shorter
events came in ctrl resets: MOSI and CS_N settle together at power-up, and
the two resets in mid-command raised CS_N 0.3 ns and 22.3 ns after an SCK
rise, as a reset abandons a command with CS_N high at once.

The quad-SPI sampling was checked with a copy of the controller model,
also outside the repository, whose IO is valid only from a set time before
to a set time after each rising edge and inverted otherwise, with SCK at
200.26 ns so that the sample sweeps the whole ctrl period. `tb_control`
with seeds 1 and 2:

| IO valid from / to the rising edge | Result |
|---|---|
| 20 ns before / 60 ns after | pass |
| 0 ns / 60 ns | pass |
| 1 ns / 21 ns | pass |
| 1 ns after / 60 ns after | fail, 371 errors |
| 20 ns before / 15 ns after | fail, 394 errors |

In zero-delay RTL the target therefore needs IO from the edge to one ctrl
period after it, which is the window that the budget takes.

## Seen failing

Each changed budget was run on the same image with one figure changed in a
copy of `interface_figures.tsv`.

- Bridge skew 0.80 ns: `ERROR Link transmit pairs: left is -0.003 ns`.
- No bridge skew row: `ERROR link_transmit: 'figure
  ECLKBRIDGECS_bank_to_bank_skew missing from the figure table'`.
- IO stable 0 ns before the edge: `ERROR Quad-SPI target at 5 MHz: input
  setup left is -6.702 ns`. The script of 7a22019 has no such figure and
  closes whatever the controller's setup is.
- IO stable 6 ns before: `input setup left is -0.702 ns`. IO stable 26 ns
  after: `input hold left is -0.702 ns`.
- Flash MOSI setup 19 ns: `ERROR Configuration flash through USRMCLK: MOSI
  setup left is -0.180 ns`, where the script of 7a22019 closes with
  19.820 ns left.
- Flash CS_N setup 40 ns: `CS_N setup left is -0.841 ns`.
- A package database without the clock pair's site: `ERROR link_transmit:
  'tx_clock_p$tr_io: X0/Y41/PIOA has no bank in the package database'`. A
  missing database file: `ERROR [Errno 2] No such file or directory`.
- A package database with bank 7 relabelled 6 shows the other branch:
  `bank to bank skew (all pairs in bank 6)  0.000 ns  placement` and
  0.797 ns left.

Every failing case ended with `interface budgets failed: 1 errors` or the
error alone and exit status 1.

## Not checked

- The bridge skew is assumed. No vendor figure and no board measurement
  exist, and nextpnr's SDF gives the bridge and both edge clock trees zero.
- The simulation runs are zero-delay RTL. They show where the target and
  the engine sample and launch, not the routed delays, which come from the
  SDF above.
- The quad-SPI controller model of the bench still changes IO half a
  period before the rising edge, so the committed tests never drive IO at
  the edges of the interface table. The window runs above were made with a
  copy of it.
- The figures of the release come from a later route.
