# Gate-level smoke test of the synthesized image

The release needs the testbench's smoke test to pass on the synthesized
netlist. `make gate-smoke` synthesizes the image with `synth_ecp5` from
`rtl/top/files.txt`, as the image flow does, writes the netlist as Verilog
and runs the top-level bench `tb/top/tb_top.sv` on it with the plusargs of
`top_pins`. The first runs are from a clean export of 83dadf1 with the
gate files of 8433818 (02f73a2 for the planted fault), the last ones from
b0863c9 with 9ae5371. The tools were Yosys 0.69 and Verilator 5.046.

## What the netlist contains

The netlist is the flattened image with every LUT4, CCU2C, PFUMX, L6MUX21,
TRELLIS_FF, TRELLIS_DPR16X4 and DP16KD that Yosys maps. Eight wrappers of
hard primitives stay black boxes, because Yosys's ECP5 cell library has no
simulation model of EHXPLLL, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, IDDRX1F,
ODDRX1F, ODDRX2F, DELAYF or USRMCLK: `core_pll`, `link_pll`, `edge_clock`,
`ddr_in`, `ddr_out`, `ddr_out_x2`, `ddr_in_delay` and `usrmclk_out`. In
simulation they run as their own RTL models (the branch without
`SYNTHESIS`). No instance sets `ddr_in_delay`'s `DELAY_VALUE`, which the
flow asserts before it drops the parameter from the black box.

The logic cells use Yosys's installed `common_sim.vh` and `ccu2c_sim.vh`,
and its `simcells.v` for the eight tristate buffers that nextpnr would put
into the I/O cells. Yosys's `cells_sim.v` declares the DP16KD as a black box
with no behaviour, so the block RAMs run on our own model,
`tb/gate/dp16kd.v`. It covers what Yosys's mapping writes here (9- and
18-bit ports, the 36-bit pseudo dual port, no output registers, zero initial
contents) and stops the run on anything else.

The bench reads 32 nets inside the image by hierarchical name (the link's
error and request strobes, the clocks, the flash clock net). A generated
shell module of the same name and ports as the top level wraps the netlist
and rebuilds those names from the flattened nets. Synthesis keeps these
nets and leaves their state encoding alone. Without that, 8 of them were
merged into LUTs and `write_state` was recoded one-hot, and the shell
generator refused the netlist:

    gate_shell: dut.link_unit.internal_error: no net and no kept model instance of that name in the netlist
    gate_shell: dut.link_unit.request_valid: no net and no kept model instance of that name in the netlist
    ...
    gate_shell: dut.link_unit.dispatcher.write_state: recoded one-hot by synthesis, so its values differ from the RTL's

| Cells | No net kept | The bench's 32 nets kept |
|---|---|---|
| LUT4 | 51,198 | 51,309 |
| CCU2C | 9,092 | 9,129 |
| PFUMX | 6,487 | 6,508 |
| TRELLIS_FF | 41,867 | 41,882 |
| DP16KD | 154 | 154 |
| TRELLIS_DPR16X4 | 597 | 597 |

So the kept nets cost 0.2% more LUTs than the same synthesis without them.
Synthesis took 708 s.

## The block RAM model

`make gate-ram-check` synthesizes the RAM shapes of the image alone
(`tb/gate/ram_check.sv`: fetcher column, decoder symbols, window byte lane,
eMMC ring, error log with its bypass, 72-bit frame FIFO, 7 DP16KD in 18-,
9- and 36-bit modes) and compares every read with the RTL on 20,000 cycles
of random traffic after a full write. Reads in the cycle of a write to the
same word are left out except for the error log, because the RTL returns
unknown data there.

    RESULT PASS checks=119970

With the 9-bit half select of the model swapped (a copy of the model, not
committed) it fails:

    ERROR 20570000 ps symbol 40, gates 35
    RESULT FAIL errors=39814 checks=119970 first: symbol 40, gates 35

## Results

| Run | Build | Simulation | Result |
|---|---|---|---|
| `top_pins`, RTL (coverage build, from the coverage run) | | 7.4 s for 148 us | PASS checks=8 |
| `top_pins`, netlist | 2,101 s (Verilator 495 s, C++ 1,553 s with 3 jobs, 5.1 GB) | 23.5 s for 148 us | PASS checks=8 |
| `top_chunks`, RTL (coverage build) | | | PASS checks=129328, 113 chunks (plain on the smoke set, then plain on the corrupt set) |
| plain chunks, netlist (`make gate-chunks`) | the same binary | 1,294 s for 9 ms | PASS checks=20308 |

    top: 1452 output samples, 0 with an unknown, outbound clock periods 6668 to 6668 ps, 0 zero-width pulses, drift now -160 ppm
    RESULT PASS checks=8

The lines are the same as on the RTL. The chunk run brings up the four
eMMC devices, trains the link and decodes the ten chunks of the smoke set
end to end, every byte compared with the model's output:

    top: link up at 236.5 us
    top: plain: 10 chunks in 8906.0 us, 0 retrains, 0 NAKs, 0 drops in the image, 0 protocol errors, 0 damaged frames, 0 replayed, 0 orphans
    top: 10 chunks, 20048 bytes compared, 0 NAKs, 1 retrains, 0 damaged frames, 0 orphans
    top: 91596 output samples, 0 with an unknown, outbound clock periods 6668 to 6668 ps, 0 zero-width pulses, drift now -180 ppm
    RESULT PASS checks=20308

This is the first scenario of `top_chunks` alone (`+scenarios=plain`), run
by hand with the plusargs that `make gate-chunks` now uses. The RTL test
goes on with a plain scenario on the corrupt set, which was not run on the
netlist. Verilator builds 307 MB of C++ from
the netlist, so the build dominates. Icarus 13 was tried on the same files
and had not finished compiling after 21 minutes at 2.6 GB, so it was
stopped.

## Again on b0863c9

Between these runs the lanes were reworked to five streams a chunk, and the
top-level bench gained scenario files for resets, storage faults and
settings, which read 85 nets inside the image and force 9 of them. The gate shell now reads the included
scenario files too, and a force on a net stops the run, because it would
force only the shell's copy. `make gate-smoke` from a clean export of
b0863c9, with the image flow's own `make synth` beside it:

| Cells | Image (`make synth`) | Gate netlist, 85 nets kept |
|---|---|---|
| LUT4 | 34,191 | 34,607 |
| CCU2C | 3,651 | 3,662 |
| PFUMX | 3,998 | 4,214 |
| L6MUX21 | 142 | 356 |
| TRELLIS_FF | 32,377 | 32,392 |
| DP16KD | 154 | 154 |
| TRELLIS_DPR16X4 | 606 | 606 |

The gate netlist has the wrappers as black boxes where the image has the
primitives, and 416 more LUT4 (1.2%) for the kept nets. Synthesis took 419 s (402 s for the
image), the Verilator build 1,359 s (259 s Verilator, 1,066 s C++, 3.5 GB).
The first build stopped at time zero on its own force check, because the
compare ran before the shell's copy had settled:

    [0] %Fatal: shell.sv:150: Assertion failed in tb_top.dut.clocks.dec_reset: force on dut.clocks.dec_reset.async_reset does not reach the netlist

The check now compares 1 ps after a change (9ae5371).

With the check fixed, `top_pins` passes on the netlist of b0863c9 with the
same lines as before, in 10.9 s:

    top: 1452 output samples, 0 with an unknown, outbound clock periods 6668 to 6668 ps, 0 zero-width pulses, drift now -160 ppm
    RESULT PASS checks=8

The `dec_reset_read` scenario of `top_domain_resets`, run by hand on the
same binary, holds the dec reset by a force and stops there, 755 s into the
run, as it should:

    [9118255001] %Fatal: shell.sv:150: Assertion failed in tb_top.dut.clocks.dec_reset: force on dut.clocks.dec_reset.async_reset does not reach the netlist

So the reset scenarios that force reset inputs, and the two that inject
link messages by force, cannot run on the netlist. A soft reset through the
register bus can.

`make gate-chunks` on the same netlist passes in 754 s, with the same
chunks and bytes as at 83dadf1:

    top: plain: 10 chunks in 8906.0 us, 0 retrains, 0 NAKs, 0 drops in the image, 0 protocol errors, 0 damaged frames, 0 replayed, 0 orphans
    top: 10 chunks, 20048 bytes compared, 0 NAKs, 1 retrains, 0 damaged frames, 0 orphans
    RESULT PASS checks=20308

Run by hand with `make -o` on the netlist, make wrote the Verilog netlist
again and rebuilt the bench (1,447 s) before the run. A plain `make` after
an unchanged synthesis does not.

## Planted fault

`make gate-smoke GATE_FAULT=control_unit.target.qspi_io_enable_TRELLIS_FF_Q_DI`
inverts the LUT that feeds the quad-SPI target's output-enable flop:

    invert_lut: control_unit.target.qspi_io_enable_TRELLIS_FF_Q_DI_LUT4_Z drives control_unit.target.qspi_io_enable_TRELLIS_FF_Q_DI, INIT 00ff -> ff00

The bench reports the target driving the bus after chip select and every
register read as all ones, then waits forever for the flash engine's busy
bit, which reads as one. The run limit stops it and the target fails:

    ERROR 9290000 ps target still drives IO 90 ns after CS_N rose
    ERROR 9400000 ps ID: status ff data ffffffff, expected 41444543 under ffffffff
    ERROR 15800000 ps PLLs locked: status ff data ffffffff, expected 00000003 under 00000003
    ERROR 26600000 ps scratch: status ff data ffffffff, expected c0def00d under ffffffff
    Command exited with non-zero status 124
    gate bench run 600.00 s
    make: *** [tb/gate/gate.mk:105: gate-smoke] Error 1

The first attempt had no run limit and hung for more than seven minutes
with nothing in its log, because Verilator buffers its output. The runs now
have a limit (600 s, 3600 s for the chunks) and line-buffered output
(02f73a2). The bench's own polling loops have no bound, which is a weakness
of the bench for any broken netlist.

## What the test does not cover

- The hard primitives themselves: PLL dividers and phases, the edge clock
  and its divider, the 4:1 gearing, the DDR registers, the input delays and
  USRMCLK run as RTL models, exactly as in the RTL tests.
- Timing. The cell models are zero-delay and Verilator ignores their
  `specify` blocks, so no setup or hold is checked. That is nextpnr's part.
- Pins, I/O standards and the I/O cells, which nextpnr adds after synthesis.
- The block RAMs' own behaviour beyond what our model and Yosys's mapping
  agree on. A misreading shared by both would pass.
- Most of the design's function. `top_pins` reads registers at the pins,
  identifies the flash through USRMCLK, checks the outbound clock and
  watches for unknown control outputs for 100 us. It sends no chunk.
  `make gate-chunks` adds the ten chunks of the smoke set, with no
  corrupt chunk, reset, retrain or stall.
- The bench's checks that read nets inside the image see the kept nets,
  which are the same logic but cut at the kept point.
