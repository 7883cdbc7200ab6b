#!/usr/bin/env python3
"""Traces every scan chain of a netlist and writes the shift bench's chain table."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

# Inputs that the bench holds in shift mode; every other input is 0
SHIFT_CLOCKS = ("clk", "ring_clk")
SHIFT_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def drivers(self, module):
        """Net bit -> (master, instance, output pin bit, pins) in one module."""
        table = {}
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    if child.ports.get(pin, ("input",))[0] != "output":
                        continue
                    pin_bits = netlist.port_bits(child, pin)
                elif pin in netlist.CELL_OUTPUTS:
                    pin_bits = [pin] * len(bits)
                else:
                    continue
                for net, pin_bit in zip(bits, pin_bits):
                    table[net] = (master, name, pin_bit, pins)
        for left, right in module.assigns:
            table[left] = ("assign", None, right, None)
        return table

    def chains(self, module_name):
        """Chain port bit -> {length, inverts, flops, input} for a module's chains."""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        result = {}
        for out_bit in netlist.port_bits(module, "scan_out"):
            index = int(out_bit.split("[")[1].rstrip("]"))
            result[index] = self.trace(module, drivers, out_bit)
        self.cache[module_name] = result
        return result

    def trace(self, module, drivers, out_bit):
        net = out_bit
        length = 0
        inverts = False
        flops = []
        inputs = set(netlist.port_bits(module, "scan_in"))
        for _ in range(1_000_000):
            if net in inputs:
                flops.reverse()
                return {"length": length, "inverts": inverts, "flops": flops, "input": net}
            if net not in drivers:
                raise ValueError(f"{module.name}: {out_bit} reaches {net}, which nothing drives")
            master, name, pin, pins = drivers[net]
            if master == "assign":
                net = pin
            elif master in self.modules:
                if not pin.startswith("scan_out["):
                    raise ValueError(f"{module.name}: {out_bit} reaches {name}.{pin}, not a chain output")
                index = int(pin.split("[")[1].rstrip("]"))
                inner = self.chains(master)[index]
                length += inner["length"]
                inverts ^= inner["inverts"]
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                child = self.modules[master]
                inner_index = netlist.port_bits(child, "scan_in").index(inner["input"])
                net = pins["scan_in"][inner_index]
            elif SCAN_FLOP.match(master):
                length += 1
                inverts ^= pin == "QN"
                flops.append(name)
                net = pins["SI"][0]
            elif BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                inverts = not inverts
                net = pins["A"][0]
            else:
                raise ValueError(f"{module.name}: {out_bit} reaches {master} {name}.{pin}")
        raise ValueError(f"{module.name}: {out_bit} loops")

    def unchained(self, module_name):
        """Scan flops of a module and its children that no chain passes."""
        module = self.modules[module_name]
        chained = {flop for chain in self.chains(module_name).values() for flop in chain["flops"]}
        missing = []
        for master, name, _ in module.instances:
            if SCAN_FLOP.match(master) and name not in chained:
                missing.append(name)
            elif master in self.modules:
                missing += [f"{name}/{flop}" for flop in self.unchained(master)
                            if f"{name}/{flop}" not in chained]
        return missing


def bench_header(module, chains, cycles):
    """Chain table and the instance of the design in shift mode."""
    indices = sorted(chains)
    lines = [
        f"localparam int CHAINS = {len(indices)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int SCAN_WIDTH = {len(netlist.port_bits(module, 'scan_in'))};",
        "localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(i) for i in indices) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(chains[i]["length"]) for i in indices) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{"
        + ", ".join(str(int(chains[i]["inverts"])) for i in indices) + "};",
        "",
    ]
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in SHIFT_CLOCKS:
            value = "shift_clk"
        elif name in SHIFT_HIGH:
            value = "1'b1"
        else:
            value = f"{width}'b0"
        connections.append(f"  .{name}({value})")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--limit", type=int, default=1000, help="most flops a chain may hold")
    parser.add_argument("--margin", type=int, default=16, help="bits beyond the longest chain")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        for name, module in netlist.read(path).items():
            # A black-box stub of a partition must not hide its netlist.
            if name not in modules or module.instances:
                modules[name] = module
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {', '.join(map(str, args.netlists))}")

    tracer = Tracer(modules)
    try:
        chains = tracer.chains(args.top)
        unchained = tracer.unchained(args.top)
    except ValueError as error:
        sys.exit(f"scan_chains: {error}")

    failed = False
    for index in sorted(chains):
        chain = chains[index]
        note = ""
        if chain["input"] != f"scan_in[{index}]":
            note = f", starts at {chain['input']}"
            failed = True
        if chain["length"] > args.limit:
            note += f", over the limit of {args.limit}"
            failed = True
        if chain["length"] == 0:
            note += ", no flops"
            failed = True
        print(f"scan_chains: chain {index}: {chain['length']} flops, "
              f"{'inverting' if chain['inverts'] else 'non-inverting'}{note}")
    total = sum(chain["length"] for chain in chains.values())
    print(f"scan_chains: {len(chains)} chains, {total} flops, "
          f"longest {max(c['length'] for c in chains.values())}, {len(unchained)} scan flops on no chain")
    for flop in unchained[:10]:
        print(f"scan_chains: on no chain: {flop}")
    if unchained:
        failed = True

    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + args.margin
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_dut.svh").write_text(bench_header(modules[args.top], chains, cycles))
    (args.out / "chains.json").write_text(json.dumps({str(i): chains[i] for i in sorted(chains)}, indent=1))
    if failed:
        print("scan_chains: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
