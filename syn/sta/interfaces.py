#!/usr/bin/env python3
"""Timing budgets of the external interfaces from a routed netlist and its SDF."""

import argparse
import collections
import json
import re
import sys

TRIPLE = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE)
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) ")

# Clock buffers that nextpnr routes through but gives no cell delay
PASS_THROUGH = {"ECLKBRIDGECS": [("CLK0", "ECSOUT")], "ECLKSYNCB": [("ECLKI", "ECLKO")],
                "TRELLIS_ECLKBUF": [("ECLKI", "ECLKO")]}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:
    """SDF delays of a routed design in ns, as (fast, slow) pairs."""

    def __init__(self, routed, sdf, iodb=None):
        with open(routed) as handle:
            design = json.load(handle)
        self.iodb = None
        if iodb:
            with open(iodb) as handle:
                metadata = json.load(handle)["pio_metadata"]
            self.iodb = {(pio["col"], pio["row"], pio["pio"]): pio["bank"] for pio in metadata}
        self.cells = next(iter(design["modules"].values()))["cells"]
        self.arcs = collections.defaultdict(list)
        self.clock_to_output = {}
        self.checked = set()
        instance = None
        with open(sdf) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    instance = unescape(match.group(1))
                    continue
                match = INTERCONNECT.search(line)
                if match:
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    self.arcs[source].append((sink, float(match.group(3)) / 1000, float(match.group(5)) / 1000))
                    continue
                match = IOPATH.search(line)
                if match:
                    source, sink = f"{instance}/{match.group(1)}", f"{instance}/{match.group(2)}"
                    value = (float(match.group(3)) / 1000, float(match.group(5)) / 1000)
                    if match.group(1) in CLOCK_PORTS:
                        self.clock_to_output[sink] = (source, value)
                    else:
                        self.arcs[source].append((sink, *value))
                    continue
                match = SETUPHOLD.search(line)
                if match:
                    self.checked.add(f"{instance}/{match.group(1)}")
        if not self.arcs:
            raise ValueError(f"{sdf}: no delays")
        for name, cell in self.cells.items():
            for source, sink in PASS_THROUGH.get(cell["type"], []):
                self.arcs[f"{name}/{source}"].append((f"{name}/{sink}", 0.0, 0.0))
        self.cache = {}

    def spread_from(self, source):
        """Least and greatest delay from source to every pin it reaches, without passing a register."""
        if source in self.cache:
            return self.cache[source]
        order, seen, stack = [], {source}, [(source, iter(self.arcs.get(source, [])))]
        while stack:
            pin, pending = stack[-1]
            for sink, _, _ in pending:
                if sink not in seen:
                    seen.add(sink)
                    stack.append((sink, iter(self.arcs.get(sink, []))))
                    break
            else:
                stack.pop()
                order.append(pin)
        least, most = {source: 0.0}, {source: 0.0}
        for pin in reversed(order):
            for sink, low, high in self.arcs.get(pin, []):
                least[sink] = min(least.get(sink, float("inf")), least[pin] + low)
                most[sink] = max(most.get(sink, float("-inf")), most[pin] + high)
        self.cache[source] = (least, most)
        return least, most

    def bank(self, cell):
        """I/O bank of a placed pad cell, from its bel and the package database."""
        if self.iodb is None:
            raise KeyError("no package database to find banks in")
        if cell not in self.cells:
            raise KeyError(f"no cell {cell}")
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if not match:
            raise KeyError(f"{cell}: bel '{bel}' is not a PIO")
        site = (int(match.group(1)), int(match.group(2)), match.group(3))
        if site not in self.iodb:
            raise KeyError(f"{cell}: {bel} has no bank in the package database")
        return self.iodb[site]

    def delay(self, source, sink):
        least, most = self.spread_from(source)
        if sink not in least:
            raise KeyError(f"no routed path from {source} to {sink}")
        return least[sink], most[sink]

    def launch(self, clock_source, pad_pin):
        """Earliest and latest arrival at a pad pin from the registers that drive it, clock tree included."""
        reverse = self.reverse()
        registers, seen, pending = set(), {pad_pin}, [pad_pin]
        while pending:
            pin = pending.pop()
            if pin in self.clock_to_output:
                registers.add(pin)
                continue
            for source in reverse.get(pin, []):
                if source not in seen:
                    seen.add(source)
                    pending.append(source)
        if not registers:
            raise KeyError(f"no register drives {pad_pin}")
        early, late = float("inf"), float("-inf")
        for output in registers:
            clock_pin, step = self.clock_to_output[output]
            clock = self.delay(clock_source, clock_pin)
            route = self.delay(output, pad_pin)
            early = min(early, clock[0] + step[0] + route[0])
            late = max(late, clock[1] + step[1] + route[1])
        return early, late

    def reverse(self):
        if not hasattr(self, "sources"):
            self.sources = collections.defaultdict(list)
            for source, sinks in self.arcs.items():
                for sink, _, _ in sinks:
                    self.sources[sink].append(source)
        return self.sources

    def capture(self, clock_source, pad_output):
        """Pad to the registers it feeds, less their clock arrival: earliest and latest."""
        least, most = self.spread_from(pad_output)
        registers = [pin for pin in least if pin in self.checked]
        if not registers:
            raise KeyError(f"{pad_output} feeds no register")
        early, late = float("inf"), float("-inf")
        for pin in registers:
            clock_pin = pin.rsplit("/", 1)[0] + "/CLK"
            clock = self.delay(clock_source, clock_pin)
            early = min(early, least[pin] - clock[1])
            late = max(late, most[pin] - clock[0])
        return early, late


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected key, value and source")
            figures[fields[0]] = (float(fields[1]), fields[2])
    return figures


class Budget:
    """One budget table: rows of (term, value in ns, source), closed by a margin that must not be negative."""

    def __init__(self, title, figures):
        self.title, self.figures, self.rows, self.margins = title, figures, [], []

    def assumed(self, key, term=None):
        if key not in self.figures:
            raise KeyError(f"figure {key} missing from the figure table")
        value, source = self.figures[key]
        self.rows.append((term or key.replace("_", " "), value, source))
        return value

    def routed(self, term, value, note="routed"):
        self.rows.append((term, value, note))
        return value

    def derived(self, term, value):
        self.rows.append((term, value, "derived"))
        return value

    def margin(self, term, value):
        self.rows.append((term, value, "margin"))
        self.margins.append((term, value))


def link_transmit(design, figures, clocks):
    budget = Budget("Link transmit pairs", figures)
    data_pairs = [f"tx_data_p[{index}]" for index in range(8)]
    pairs = data_pairs + ["tx_clock_p"]
    data_banks = sorted({design.bank(f"{pair}$tr_io") for pair in data_pairs})
    clock_bank = design.bank("tx_clock_p$tr_io")
    skews = []
    sclk = []
    for corner in range(2):
        arrivals = []
        for pair in pairs:
            edge = design.delay(clocks["eclk"], f"{pair}$tr_io$IOL/ECLK")[corner]
            out = design.delay(f"{pair}$tr_io$IOL/IOLDO", f"{pair}$tr_io/IOLDO")[corner]
            arrivals.append(edge + out)
        skews.append(max(arrivals) - min(arrivals))
        slow = [design.delay(clocks["sys"], f"{pair}$tr_io$IOL/CLK")[corner] for pair in pairs]
        sclk.append(max(slow) - min(slow))
    unit = budget.derived("unit interval at 600 Mb/s", 1e3 / 600)
    skew = budget.routed("edge clock and output route skew across the nine pairs", max(skews))
    budget.routed("system clock skew across the nine ODDRX2F (not budgeted)", max(sclk), "routed, reported only")
    window = budget.assumed("ODDRX2F_data_invalid_window")

    # The ODDRX2F window holds for pairs on one edge clock tree. A clock pair
    # in another bank sees the edge clock through the bridge and that bank's
    # own tree, which nextpnr gives no delay, so the placement decides the term.
    banks = ", ".join(str(bank) for bank in data_banks)
    if data_banks == [clock_bank]:
        bridge = budget.routed(f"bank to bank skew (all pairs in bank {clock_bank})", 0.0, "placement")
    else:
        bridge = budget.assumed("ECLKBRIDGECS_bank_to_bank_skew",
                                f"edge clock bridge skew, data in bank {banks}, clock in bank {clock_bank}")
    board = budget.assumed("link_board_skew")
    jitter = budget.assumed("transmit_clock_jitter")
    receiver = budget.assumed("SoC_receiver_setup_and_hold_window")
    budget.margin("left", unit - skew - window - bridge - board - jitter - receiver)
    return budget


def link_receive(design, figures, clocks):
    budget = Budget("Link receive pairs", figures)
    offsets = {corner: [] for corner in range(2)}
    for pair in ("rx_data_p[0]", "rx_data_p[1]"):
        for corner in range(2):
            data = design.delay(f"{pair}$tr_io/O", f"{pair}$tr_io$IOL/PADDI")[corner]
            clock = design.delay(clocks["rx"], f"{pair}$tr_io$IOL/CLK")[corner]
            offsets[corner].append(data - clock)
    unit = budget.derived("unit interval at 300 Mb/s", 1e3 / 300)
    source = budget.assumed("SoC_transmit_skew_and_jitter")
    board = budget.assumed("link_board_skew")
    sample = budget.assumed("IDDRX1F_setup_and_hold")
    eye = budget.derived("eye at the IDDRX1F", unit - source - board - sample)
    sweep = budget.assumed("DELAYF_sweep_least")
    tap = budget.assumed("DELAYF_tap_least")
    run = budget.derived("longest passing run, worst phase", (sweep - (unit - eye)) / 2)
    drift = budget.assumed("receive_drift_after_training")
    budget.margin("left each side of the sample", run / 2 - tap / 2 - drift)
    skew = budget.routed("clock to data offset difference between the two pairs",
                         max(abs(offsets[corner][0] - offsets[corner][1]) for corner in range(2)))
    pair_skew = budget.assumed("SoC_pair_to_pair_skew")
    budget.margin("left of one unit interval between the pairs", unit - skew - pair_skew - board)
    return budget


def emmc_inputs(design, figures, clocks):
    budget = Budget("eMMC inputs in DDR52", figures)
    worst = 0.0
    for device in range(4):
        pads = [f"emmc{device}_cmd$tr_io/O"] + [f"emmc{device}_dat[{bit}]$tr_io/O" for bit in range(8)]
        for corner in range(2):
            offsets = []
            for pad in pads:
                target = pad.replace("$tr_io/O", "$tr_io$IOL/PADDI")
                data = design.delay(pad, target)[corner]
                clock = design.delay(clocks["capture"], target.replace("/PADDI", "/CLK"))[corner]
                offsets.append(data - clock)
            worst = max(worst, max(offsets) - min(offsets))
    half = budget.derived("data bit at 50 MHz DDR", 10.0)
    device_skew = budget.assumed("eMMC_device_skew")
    board = budget.assumed("eMMC_board_skew")
    delays = budget.assumed("eMMC_input_delay_spread")
    routed = budget.routed("pad to IDDR and capture clock spread within one device", worst)
    sample = budget.assumed("eMMC_IDDR_setup_and_hold")
    jitter = budget.assumed("capture_clock_jitter")
    window = budget.derived("one device's window", half - device_skew - board - delays - routed - sample - jitter)
    left = budget.assumed("eMMC_spread_left_after_trims")
    step = budget.assumed("eMMC_phase_quantization")
    drift = budget.assumed("eMMC_drift_to_cover")
    budget.margin("left each side, worst spread", (window - left) / 2 - step - drift)
    return budget


def emmc_outputs(design, figures, clocks):
    budget = Budget("eMMC clock and command outputs", figures)
    setup_worst = hold_worst = float("inf")
    for device in range(4):
        clock_pad = f"emmc{device}_clk"
        edge = design.delay(clocks["emmc"], f"{clock_pad}$tr_io$IOL/CLK")
        out = design.delay(f"{clock_pad}$tr_io$IOL/IOLDO", f"{clock_pad}$tr_io/IOLDO")
        clock = (edge[0] + out[0], edge[1] + out[1])
        command = [design.launch(clocks["emmc"], f"emmc{device}_cmd$tr_io/{port}") for port in ("I", "T")]
        for corner in range(2):
            late = max(path[corner] for path in command)
            early = min(path[corner] for path in command)
            setup_worst = min(setup_worst, 10.0 + clock[corner] - late)
            hold_worst = min(hold_worst, 10.0 + early - clock[corner])
    budget.derived("CMD launch to CLK rise, ideal", 10.0)
    setup = budget.routed("CMD setup at the pins, worst device", setup_worst)
    hold = budget.routed("CMD hold at the pins, worst device", hold_worst)
    board = budget.assumed("eMMC_board_skew")
    buffers = budget.assumed("ODDR_and_fabric_output_difference")
    device_setup = budget.assumed("eMMC_CMD_input_setup")
    device_hold = budget.assumed("eMMC_CMD_input_hold")
    budget.margin("setup left", setup - board - buffers - device_setup)
    budget.margin("hold left", hold - board - buffers - device_hold)
    return budget


def qspi_target(design, figures, clocks):
    budget = Budget("Quad-SPI target at 5 MHz", figures)
    pads = ["qspi_sck", "qspi_cs_n"] + [f"qspi_io[{bit}]" for bit in range(4)]
    spread = 0.0
    for corner in range(2):
        offsets = []
        for pad in pads:
            offsets.append(design.capture(clocks["ctrl"], f"{pad}$tr_io/O")[corner])
        spread = max(spread, max(offsets) - min(offsets))
    outputs = []
    for bit in range(4):
        for port in ("I", "T"):
            pin = f"qspi_io[{bit}]$tr_io/{port}"
            outputs.append(design.launch(clocks["ctrl"], pin))
    out_late = max(path[1] for path in outputs)
    out_early = min(path[0] for path in outputs)

    # IO is taken from the same synchronizer sample as the first SCK high,
    # which lands up to one ctrl period after the edge.
    setup = budget.assumed("qspi_IO_stable_before_SCK_rise")
    hold = budget.assumed("qspi_IO_stable_after_SCK_rise")
    ctrl = budget.derived("one ctrl period of sampling", 20.0)
    skew = budget.routed("pad to synchronizer spread across SCK, CS_N and IO", spread)
    controller = budget.assumed("board_controller_output_skew")
    board = budget.assumed("control_board_skew")
    budget.margin("input setup left", setup - skew - controller - board)
    budget.margin("input hold left", hold - ctrl - skew - controller - board)
    change_late = budget.assumed("qspi_change_after_edge_latest")
    change_early = budget.assumed("qspi_change_after_edge_earliest")
    late = budget.routed("ctrl clock to IO pad, latest", out_late)
    early = budget.routed("ctrl clock to IO pad, earliest", out_early)
    pad = budget.assumed("LVCMOS33_output_buffer")
    controller_setup = budget.assumed("board_controller_input_setup")
    controller_hold = budget.assumed("board_controller_input_hold")
    budget.margin("output setup left", 200.0 - change_late - late - pad - board - controller_setup)
    budget.margin("output hold left", change_early + early - controller_hold)
    return budget


def configuration_flash(design, figures, clocks):
    budget = Budget("Configuration flash through USRMCLK", figures)
    mclk_pin = "control_unit.flash_clock_driver.mclk_primitive/PADDO"
    mclk = design.launch(clocks["ctrl"], mclk_pin)
    mosi = design.launch(clocks["ctrl"], "flash_mosi$tr_io/I")
    select = design.launch(clocks["ctrl"], "flash_cs_n$tr_io/I")
    high = design.capture(clocks["ctrl"], "flash_miso$tr_io/O")[1]

    # The first bit of every byte leaves one ctrl cycle after the falling
    # SCK (or after CS_N), so it has 20 ns where the other seven have 40 ns.
    first = budget.derived("MOSI launch to SCK rise, first bit of a byte", 20.0)
    after = budget.derived("SCK rise to the next MOSI change", 40.0)
    ahead = budget.derived("CS_N fall to the first SCK rise", 40.0)
    clock = budget.routed("ctrl clock to USRMCLK input, latest", mclk[1])
    budget.routed("ctrl clock to USRMCLK input, earliest", mclk[0])
    data = budget.routed("ctrl clock to MOSI pad, latest", mosi[1])
    budget.routed("ctrl clock to MOSI pad, earliest", mosi[0])
    budget.routed("ctrl clock to CS_N pad, latest", select[1])
    inside = budget.assumed("USRMCLK_to_pin")
    board = budget.assumed("flash_board_skew")
    flash_setup = budget.assumed("flash_input_setup")
    flash_hold = budget.assumed("flash_input_hold")
    select_setup = budget.assumed("flash_select_setup")
    budget.margin("MOSI setup left", first + mclk[0] - mosi[1] - board - flash_setup)
    budget.margin("MOSI hold left", after + mosi[0] - mclk[1] - inside - board - flash_hold)
    budget.margin("CS_N setup left", ahead + mclk[0] - select[1] - board - select_setup)
    budget.derived("SCK falling edge launch to MISO sample", 60.0)
    miso = budget.routed("MISO pad to its register, less the clock", high)
    valid = budget.assumed("flash_clock_to_output")
    budget.margin("MISO setup left", 60.0 - clock - inside - valid - board - miso)
    return budget


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("sdf", help="nextpnr --sdf")
    parser.add_argument("--figures", required=True, help="assumed and derived figures (tab separated)")
    parser.add_argument("--rst", help="write the budget tables as reStructuredText here")
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json",
                        help="Trellis package database of the device, for the banks of the pads")
    arguments = parser.parse_args()

    clocks = {
        "eclk": "clocks.link.pll/CLKOP",
        "sys": "clocks.edge_tree.divider/CDIVX",
        "rx": "rx_clock_p$tr_io/O",
        "emmc": "clocks.core.pll/CLKOS",
        "ctrl": "clocks.core.pll/CLKOS2",
        "capture": "clocks.core.pll/CLKOS3",
    }
    try:
        figures = read_figures(arguments.figures)
        design = Design(arguments.routed, arguments.sdf, arguments.iodb)
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 1

    errors = []
    budgets = []
    for build in (link_transmit, link_receive, emmc_inputs, emmc_outputs, qspi_target, configuration_flash):
        try:
            budgets.append(build(design, figures, clocks))
        except KeyError as error:
            errors.append(f"{build.__name__}: {error}")

    for budget in budgets:
        print(budget.title)
        for term, value, source in budget.rows:
            print(f"  {term:60s}{value:9.3f} ns  {source}")
        for term, value in budget.margins:
            if value < 0:
                errors.append(f"{budget.title}: {term} is {value:.3f} ns")
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            for budget in budgets:
                handle.write(f"{budget.title}\n\n.. list-table::\n   :header-rows: 1\n   :widths: 60 14 26\n\n")
                handle.write("   * - Term\n     - ns\n     - Source\n")
                for term, value, source in budget.rows:
                    handle.write(f"   * - {term}\n     - {value:.2f}\n     - {source}\n")
                handle.write("\n")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"interface budgets failed: {len(errors)} errors")
        return 1
    print("interface budgets closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
