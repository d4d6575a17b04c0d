# Per-module breakdown of the image

`make breakdown` synthesizes the image with its hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`, then `stat -json` and `write_json`) and `syn/breakdown.py` turns the result into one row an instance, with its totals rolled up the hierarchy. Another top can be named for a unit out of context, for example `make breakdown BREAKDOWN_TOP=decode_lane BREAKDOWN_LIST=rtl/lane/decode_lane.files` (26,083 cells for one lane at 6b424d4). The tool fails on a missing or unparsable stat file (`ERROR cannot read the stat file /nonexistent/stat.json`, `ERROR cannot parse the stat file ...: Unterminated string`, `ERROR ... has no modules section`, each with exit status 1).

## Cell formula

A cell here is one TRELLIS_COMB of the packed design. We count

    cells = LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4 + 4 carry chains

PFUMX and L6MUX21 take no cell of their own. A DPR16X4 fills the four LUT positions of two slices and blocks the two of the slice that holds its write port. Every carry chain gets one extra CCU2C at each end from nextpnr's packer (`$nextpnr_CCU2C_0` and `_1` in the packed netlist of an 8-bit counter, whose four CCU2C packed into 12 TRELLIS_COMB plus the two constant drivers). A chain is a CCU2C whose carry input comes from no other CCU2C, counted in the netlist. The chain term is large: 2,158 chains in the flat image cost 8,632 cells, and a 5-bit adder costs 10 cells where its logic needs 6.

Checked against the flat image at 2efd20f (`make pack`, Yosys 0.69, nextpnr-ecp5 0.11.1): 51,075 LUT4 + 2 x 9,111 CCU2C + 6 x 597 DPR16X4 + 4 x 2,158 chains + 2 constant drivers = 81,513, against 81,527 TRELLIS_COMB packed (97% of 83,640). The same count at 6b424d4 gives 81,153 against 81,161 packed.

## Image at 2efd20f

The RTL is that of 5c0e41a, with four decoders and eight streams a lane. With the hierarchy kept the image synthesizes to 69,198 LUT4, 9,324 CCU2C in 2,171 chains, 42,369 FF, 605 DPR16X4 and 154 DP16KD, or 100,160 cells. That is 23% above the 81,527 of the flat image, because no optimization crosses a module boundary, so the rows below compare units with each other and are not placed figures. `syn/breakdown.py stat.json --netlist netlist.json --depth 2 --min-cells 100` gave:

| Instance | Module | LUT4 | CCU2C | Chains | FF | DPR16X4 | DP16KD | Cells | Own cells |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| `asset_decompressor_top` | asset_decompressor_top | 69,198 | 9,324 | 2,171 | 42,369 | 605 | 154 | 100,160 | 92 |
| `. lanes[0].decoder` | decode_lane | 18,859 | 2,555 | 617 | 10,452 | 107 | 47 | 27,079 | 521 |
| `. . decoders[0].decoder` | array_decoder | 3,291 | 483 | 132 | 1,580 | 26 | 2 | 4,941 | 1,235 |
| `. . decoders[1].decoder` | array_decoder | 2,809 | 422 | 118 | 1,509 | 24 | 1 | 4,269 | 711 |
| `. . decoders[2].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . decoders[3].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . fetcher` | bit_fetcher | 2,946 | 360 | 63 | 2,161 | 2 | 24 | 3,930 | 3,930 |
| `. . copier` | match_copier | 2,635 | 292 | 43 | 643 | 0 | 0 | 3,391 | 3,391 |
| `. . parser` | chunk_parser | 675 | 71 | 10 | 694 | 3 | 0 | 875 | 875 |
| `. . window` | output_window | 324 | 0 | 0 | 132 | 0 | 16 | 324 | 324 |
| `. lanes[1].decoder` | decode_lane | 18,692 | 2,555 | 616 | 10,452 | 107 | 47 | 26,908 | 525 |
| `. . decoders[0].decoder` | array_decoder | 3,200 | 484 | 132 | 1,580 | 26 | 2 | 4,852 | 1,251 |
| `. . decoders[1].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . decoders[2].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . decoders[3].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . fetcher` | bit_fetcher | 2,955 | 360 | 63 | 2,161 | 2 | 24 | 3,939 | 3,939 |
| `. . copier` | match_copier | 2,545 | 291 | 42 | 643 | 0 | 0 | 3,295 | 3,295 |
| `. . parser` | chunk_parser | 678 | 71 | 10 | 694 | 3 | 0 | 878 | 878 |
| `. . window` | output_window | 324 | 0 | 0 | 132 | 0 | 16 | 324 | 324 |
| `. lanes[2].decoder` | decode_lane | 18,682 | 2,555 | 616 | 10,452 | 107 | 47 | 26,898 | 531 |
| `. . decoders[0].decoder` | array_decoder | 3,200 | 484 | 132 | 1,580 | 26 | 2 | 4,852 | 1,251 |
| `. . decoders[1].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . decoders[2].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . decoders[3].decoder` | array_decoder | 2,807 | 422 | 118 | 1,509 | 24 | 1 | 4,267 | 709 |
| `. . fetcher` | bit_fetcher | 2,939 | 360 | 63 | 2,161 | 2 | 24 | 3,923 | 3,923 |
| `. . copier` | match_copier | 2,545 | 291 | 42 | 643 | 0 | 0 | 3,295 | 3,295 |
| `. . parser` | chunk_parser | 678 | 71 | 10 | 694 | 3 | 0 | 878 | 878 |
| `. . window` | output_window | 324 | 0 | 0 | 132 | 0 | 16 | 324 | 324 |
| `. storage_side` | storage | 6,657 | 1,075 | 204 | 5,933 | 138 | 4 | 10,451 | 0 |
| `. . host_slice[0].host` | emmc_host | 1,144 | 200 | 30 | 489 | 0 | 1 | 1,664 | 1,276 |
| `. . host_slice[1].host` | emmc_host | 1,144 | 200 | 30 | 489 | 0 | 1 | 1,664 | 1,276 |
| `. . host_slice[2].host` | emmc_host | 1,144 | 200 | 30 | 489 | 0 | 1 | 1,664 | 1,276 |
| `. . host_slice[3].host` | emmc_host | 1,144 | 200 | 30 | 489 | 0 | 1 | 1,664 | 1,276 |
| `. . calibrator` | emmc_phase_calibrator | 665 | 151 | 44 | 350 | 10 | 0 | 1,203 | 1,203 |
| `. . host_slice[0].capture` | emmc_capture | 303 | 19 | 6 | 721 | 22 | 0 | 497 | 232 |
| `. . host_slice[1].capture` | emmc_capture | 303 | 19 | 6 | 721 | 22 | 0 | 497 | 232 |
| `. . host_slice[2].capture` | emmc_capture | 303 | 19 | 6 | 721 | 22 | 0 | 497 | 232 |
| `. . host_slice[3].capture` | emmc_capture | 303 | 19 | 6 | 721 | 22 | 0 | 497 | 232 |
| `. . host_slice[0].load_port` | emmc_load_port | 51 | 12 | 4 | 185 | 10 | 0 | 151 | 12 |
| `. . host_slice[1].load_port` | emmc_load_port | 51 | 12 | 4 | 185 | 10 | 0 | 151 | 12 |
| `. . host_slice[2].load_port` | emmc_load_port | 51 | 12 | 4 | 185 | 10 | 0 | 151 | 12 |
| `. . host_slice[3].load_port` | emmc_load_port | 51 | 12 | 4 | 185 | 10 | 0 | 151 | 12 |
| `. link_unit` | link | 2,592 | 327 | 68 | 2,195 | 5 | 6 | 3,548 | 1 |
| `. . dispatcher` | link_dispatcher | 1,153 | 160 | 28 | 630 | 0 | 0 | 1,585 | 1,585 |
| `. . transmitter` | link_transmitter | 847 | 29 | 6 | 362 | 0 | 0 | 929 | 929 |
| `. . receiver` | link_receiver | 315 | 52 | 14 | 570 | 0 | 0 | 475 | 475 |
| `. . control` | link_control | 62 | 22 | 4 | 92 | 0 | 0 | 122 | 122 |
| `. . frame_fifo` | async_fifo | 65 | 20 | 4 | 168 | 0 | 2 | 121 | 121 |
| `. . credit_fifo` | async_fifo | 39 | 12 | 4 | 91 | 5 | 0 | 109 | 109 |
| `. . notice_fifo` | async_fifo | 56 | 16 | 4 | 119 | 0 | 2 | 104 | 104 |
| `. . request_fifo` | async_fifo | 54 | 16 | 4 | 139 | 0 | 2 | 102 | 102 |
| `. control_unit` | control | 1,995 | 186 | 36 | 1,616 | 87 | 1 | 3,033 | 708 |
| `. . engine` | flash_engine | 501 | 32 | 5 | 175 | 32 | 0 | 777 | 777 |
| `. . dec_counters` | counter_bank | 225 | 67 | 18 | 135 | 16 | 0 | 527 | 527 |
| `. . log` | error_log | 178 | 33 | 8 | 314 | 7 | 1 | 318 | 145 |
| `. . emmc_counters` | counter_bank | 129 | 16 | 1 | 83 | 16 | 0 | 261 | 261 |
| `. . sys_counters` | counter_bank | 129 | 16 | 1 | 83 | 16 | 0 | 261 | 261 |
| `. scheduler` | request_scheduler | 1,623 | 71 | 14 | 1,136 | 54 | 2 | 2,145 | 1,808 |
| `. . request_queue` | sched_fifo | 121 | 16 | 4 | 230 | 0 | 2 | 169 | 169 |
| `. . order_fifo` | sched_fifo | 68 | 12 | 4 | 57 | 10 | 0 | 168 | 168 |

The modules by their own cells, all instances added up:

| Module | Instances | Own cells | Own CCU2C |
|---|---:|---:|---:|
| array_bit_buffer | 24 | 35,145 | 3,119 |
| bit_fetcher | 3 | 11,792 | 1,080 |
| array_decoder | 12 | 10,120 | 1,485 |
| match_copier | 3 | 9,981 | 874 |
| table_builder | 12 | 7,140 | 600 |
| emmc_host | 4 | 5,104 | 700 |
| chunk_parser | 3 | 2,631 | 213 |
| async_fifo | 17 | 2,173 | 172 |
| request_scheduler | 1 | 1,808 | 43 |
| link_dispatcher | 1 | 1,585 | 160 |
| decode_lane | 3 | 1,577 | 96 |
| emmc_command | 4 | 1,552 | 100 |
| emmc_phase_calibrator | 1 | 1,203 | 151 |
| counter_bank | 3 | 1,049 | 99 |
| output_window | 3 | 972 | 0 |

The lanes hold 81% of the cells and 7,665 of the 9,324 CCU2C. The 24 bit buffers alone take 35,145 cells.

## Carry chains outside the lanes

Most chains outside the lanes compared a counter with a constant (the eMMC host's 26-bit timer against eight limits, bit counts in the command engine, FIFO room in the dispatcher), so they became AND/OR chains of the constant's bits, which map to a few LUT4 (`at_least` in the eMMC and link packages, and in the flash engine and scheduler). The calibrator's modulo-72 wraps now add or take 72 on bits 6:3 alone, and the dispatcher works out a chunk's last frame with a 6-bit decrement. The counter banks step their 5-bit pending counts through XOR and AND terms. Two other cuts were tried and dropped because they cost more LUTs than they saved: the host's stream check with two 32-bit compares in place of its adder (+22 cells on the host alone) and the scheduler's request count with a 6-bit increment (+185). In the host, the limits became worth it only once each compare was kept as a net of its own (host with its command engine synthesized alone: 1,611 cells before, 1,660 with the compares merged into the state logic, 1,465 with each kept).

Own CCU2C, chains and cells of the changed modules, whole image with the hierarchy kept:

| Module | CCU2C before | CCU2C after | Chains before | Chains after | Cells before | Cells after |
|---|---:|---:|---:|---:|---:|---:|
| emmc_host (4) | 700 | 388 | 88 | 56 | 5,104 | 4,488 |
| emmc_command (4) | 100 | 60 | 32 | 16 | 1,552 | 1,332 |
| emmc_phase_calibrator | 151 | 100 | 44 | 26 | 1,203 | 1,087 |
| link_dispatcher | 160 | 126 | 28 | 24 | 1,585 | 1,449 |
| link_receiver | 52 | 50 | 14 | 13 | 475 | 465 |
| counter_bank (3) | 99 | 51 | 20 | 4 | 1,049 | 920 |
| flash_engine | 32 | 25 | 5 | 4 | 777 | 766 |
| request_scheduler | 43 | 36 | 6 | 5 | 1,808 | 1,765 |

Units against their budget rows, with the hierarchy kept (6b424d4 also carries the dual-clock FIFO rework of 1f3aa1e, which added 205 cells over the 17 FIFOs, 12 of them in the storage unit):

| Unit | Budget | CCU2C before | CCU2C after | Cells before | Cells after |
|---|---:|---:|---:|---:|---:|
| Storage (four hosts, capture, calibrator, load ports) | 9,500 | 1,075 | 672 | 10,451 | 9,599 |
| Link with dispatcher | 3,500 | 327 | 291 | 3,548 | 3,489 |
| Control, counters, error log, flash update | 3,000 | 186 | 131 | 3,033 | 2,904 |
| Scheduler | 2,300 | 71 | 64 | 2,145 | 2,102 |
| Top level, clocks and resets | 2,000 | 0 | 0 | 98 | 98 |
| Three lanes | | 7,665 | 7,641 | 80,885 | 79,573 |
| Image | 66,900 packed | 9,324 | 8,799 | 100,160 | 97,765 |

The lanes' RTL did not change, yet their rows moved by 1.6% (array_bit_buffer 35,145 to 33,472 cells). Yosys gives the same result for the same design (an earlier run of this command on the same RTL gave the same 69,198 LUT4), but a module's mapping shifts when other modules change, so differences of this size between two runs are noise.

## Packed image before and after

`make pack` on clean exports of each commit:

| Commit | LUT4 | CCU2C | Chains | DPR16X4 | TRELLIS_COMB packed |
|---|---:|---:|---:|---:|---:|
| 2efd20f | 51,075 | 9,111 | 2,158 | 597 | 81,527 (97%) |
| 6b424d4 | 52,203 | 8,571 | 2,056 | 597 | 81,161 (97%) |

## What is still open

The image is still at 97% of the logic cells against the 80% target (66,900), and CCU2C stands at 8,571 against the target of 6,074 or fewer. Both wait on the lanes, which hold 87% of the CCU2C. The storage unit stays 99 cells over its row with the hierarchy kept, which is within the noise above. The emmc and sys counter banks have no live events yet and will grow when they are wired (a bank of 16 live counters measured 399 cells alone, an idle one 261 in the image). The cells of each changed module were also measured alone (`synth_ecp5` of the module, flat); those figures are in the commit messages. At 6b424d4 the storage, link, control and scheduler unit checks, the six short storage tests, control_registers, control_flash, top_pins and top_chunks pass. No placed or routed run was made.
