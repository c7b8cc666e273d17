#!/usr/bin/env python3
"""Reset structure of the error FIFO: every flop of llc_ras takes its reset from a register of its own clock."""

import argparse
import collections
import json
import os
import pathlib
import subprocess
import sys

KEY = "llc_ras_fifo_reset"
ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = ["rtl/llc_pkg.sv", "rtl/llc_sync.sv", "rtl/llc_reset_sync.sv"]
CLOCKS = ("clk", "ras_clk")
RESETS = ("rst_n", "ras_rst_n")

# flops without an asynchronous control, by the pins that carry data
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}


class CheckError(Exception):
    pass


def elaborate(ras_file, work):
    """Yosys JSON of llc_ras, flattened, memories as flops."""
    work.mkdir(parents=True, exist_ok=True)
    files = [ROOT / name for name in SOURCES] + [pathlib.Path(ras_file).resolve()]
    for path in files:
        if not path.is_file():
            raise CheckError(f"cannot read {path}")
    netlist = work / "llc_ras.json"
    log = work / "yosys.log"
    netlist.unlink(missing_ok=True)
    script = (f"read_slang --top llc_ras --ignore-timing --ignore-assertions {' '.join(map(str, files))}; "
              "hierarchy -top llc_ras; proc; flatten; memory; opt_expr; opt_clean; "
              f"write_json {netlist}")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CheckError(f"cannot run yosys: {error.strerror}")
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"llc_ras does not elaborate (yosys exit {result.returncode}); see {log}")
    with open(netlist) as source:
        design = json.load(source)
    if "llc_ras" not in design.get("modules", {}):
        raise CheckError(f"no module llc_ras in {netlist}")
    return design["modules"]["llc_ras"]


def bit_names(module):
    """{bit: readable name} from the module's named nets, public names first."""
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def port_bit(module, name):
    if name not in module["ports"]:
        raise CheckError(f"llc_ras has no port {name}")
    bits = module["ports"][name]["bits"]
    if len(bits) != 1 or not isinstance(bits[0], int):
        raise CheckError(f"port {name} is not a single wire")
    return bits[0]


def analyse(module):
    names = bit_names(module)
    clocks = {port_bit(module, name): name for name in CLOCKS}
    resets = {port_bit(module, name): name for name in RESETS}
    output_bits = {bit for port in module["ports"].values() if port["direction"] == "output"
                   for bit in port["bits"] if isinstance(bit, int)}

    # one entry per flop bit
    flops = []
    misses = []
    readers = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in LATCHES:
            misses.append(f"{cell_name}: latch ({kind})")
            continue
        if kind in ASYNC_FLOPS:
            misses.append(f"{names.get(connections['Q'][0], cell_name)}: asynchronous reset or set ({kind})")
        if kind in PLAIN_FLOPS or kind in ASYNC_FLOPS:
            clock = connections["CLK"][0]
            for index, (d_bit, q_bit) in enumerate(zip(connections["D"], connections["Q"])):
                flops.append({"cell": cell_name, "index": index, "clock": clock, "d": d_bit, "q": q_bit,
                              "name": names.get(q_bit, f"{cell_name}[{index}]")})
            for pin, bits in connections.items():
                if cell["port_directions"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        readers[bit].append((cell_name, pin, index))
            continue
        if kind.startswith("$mem"):
            misses.append(f"{cell_name}: memory cell {kind} left unmapped")
            continue
        for pin, bits in connections.items():
            if cell["port_directions"].get(pin) == "input":
                for index, bit in enumerate(bits):
                    readers[bit].append((cell_name, pin, index))

    flop_of_cell_bit = {(flop["cell"], flop["index"]): flop for flop in flops}
    flop_of_q = {flop["q"]: flop for flop in flops}

    # clocks
    per_clock = collections.Counter()
    for flop in flops:
        if flop["clock"] in clocks:
            per_clock[clocks[flop["clock"]]] += 1
        else:
            misses.append(f"{flop['name']}: clocked by {names.get(flop['clock'], flop['clock'])}, "
                          "neither clk nor ras_clk")

    def second_stage(flop):
        """The one flop that the output feeds, at D and on the same clock, with nothing else."""
        targets = readers.get(flop["q"], [])
        if flop["q"] in output_bits or len(targets) != 1:
            return None
        cell_name, pin, index = targets[0]
        second = flop_of_cell_bit.get((cell_name, index))
        if second is None or pin != "D" or second["clock"] != flop["clock"]:
            return None
        return second

    # where each reset port goes
    first_stages = {name: collections.Counter() for name in RESETS}
    for bit, reset in resets.items():
        targets = readers.get(bit, [])
        if not targets:
            misses.append(f"{reset} reaches no flop")
        for cell_name, pin, index in targets:
            flop = flop_of_cell_bit.get((cell_name, index))
            kind = module["cells"][cell_name]["type"]
            if flop is None:
                misses.append(f"{reset} reaches logic ({kind} {cell_name}) ahead of any flop")
            elif pin != "D":
                misses.append(f"{flop['name']}: {reset} at its {pin} pin ({kind})")
            elif second_stage(flop) is None:
                misses.append(f"{flop['name']}: takes {reset} at D but is not the first stage of a synchronizer")
            else:
                clock = clocks.get(flop["clock"], "?")
                first_stages[reset][clock] += 1
                print(f"fifo_reset: {reset} -> {flop['name']} ({clock}) -> {second_stage(flop)['name']}")
    for reset in RESETS:
        for clock in CLOCKS:
            if first_stages[reset][clock] == 0:
                misses.append(f"{reset} has no synchronizer on {clock}")
    return flops, per_clock, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ras", default=str(ROOT / "rtl/llc_ras.sv"), help="the llc_ras source to check")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", str(ROOT / "build/checks")),
                                                       "fifo_reset"))
    arguments = parser.parse_args()

    try:
        module = elaborate(arguments.ras, pathlib.Path(arguments.work))
        flops, per_clock, misses = analyse(module)
    except CheckError as error:
        print(f"{KEY}  {error}")
        return 1
    except (KeyError, IndexError, TypeError, ValueError, json.JSONDecodeError) as error:
        print(f"{KEY}  cannot parse the elaborated llc_ras: {error!r}")
        return 1

    counts = ", ".join(f"{per_clock[clock]} on {clock}" for clock in CLOCKS)
    print(f"fifo_reset: {arguments.ras}, {len(flops)} flop bits ({counts})")
    if not flops:
        print(f"{KEY}  no flop found in llc_ras")
        return 1
    for miss in misses:
        print(f"fifo_reset: MISS {miss}")
    if misses:
        print(f"{KEY}  {len(misses)} miss{'es' if len(misses) > 1 else ''}, first: {misses[0]}")
        return 1
    print("fifo_reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
