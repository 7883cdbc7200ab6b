#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, read from its DEF and the flow's settings.

usage: check_floorplan.py LEVEL PLACED_DEF SYNTH_NETLIST LEF...
"""

import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
MAX_CHANNEL_UM = 12.0
MACRO_HALO_UM = 1.0
MAX_CHAIN_FLOPS = 1000
MAX_CHANNEL_FILL = 0.70
CHAINS = {"link_group": {"clk": 8}, "sunangel_fe": {"clk": 8, "ring_clk": 1}}

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def outline_settings():
    script = f"source {FLOW / 'outline.tcl'}\nforeach name [info vars] {{ catch {{ puts \"$name [set $name]\" }} }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        try:
            settings[name] = float(value)
        except ValueError:
            pass
    return settings


def flow_settings(level):
    settings = {}
    for line in (FLOW / level / "config.mk").read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*:?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = []
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components.append((name.replace("\\", ""), master, int(x) / self.dbu, int(y) / self.dbu, orient))
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if name and layer and place and "USE POWER" not in entry and "USE GROUND" not in entry:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.blockages = []
        match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if match:
            for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                    match.group(1)):
                self.blockages.append((layer, *(int(v) / self.dbu for v in (x1, y1, x2, y2))))
        self.supply_m6 = []
        match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if match:
            for width, y1, y2 in re.findall(r"M6 (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", match.group(1)):
                half = int(width) / 2
                self.supply_m6.append(((int(y1) - half) / self.dbu, (int(y2) + half) / self.dbu))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(pin, die):
    layer, x, y = pin
    if abs(y - die[1]) < 0.1:
        return "south"
    if abs(y - die[3]) < 0.1:
        return "north"
    if abs(x - die[0]) < 0.1:
        return "west"
    if abs(x - die[2]) < 0.1:
        return "east"
    return "inside"


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def netlist_area(path, sizes):
    area = 0.0
    for master in re.findall(r"^\s+(\w+)\s+\\?\S+\s+\(", Path(path).read_text(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    return area


def scan_flops_by_clock(path):
    """Flops that take a scan twin, by the clock port that reaches them through clock gates."""
    text = Path(path).read_text()
    gated = {}
    flops = []
    for master, name, body in re.findall(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        if master.startswith("ICG"):
            gated[pins.get("GCLK")] = pins.get("CLK")
        elif re.match(r"DFFHQN", master) and "first_stage" not in name:
            flops.append(pins.get("CLK"))
    counts = {}
    for net in flops:
        for _ in range(8):
            if net not in gated:
                break
            net = gated[net]
        counts[net] = counts.get(net, 0) + 1
    return counts


def check_chains(level, netlist):
    for clock, flops in sorted(scan_flops_by_clock(netlist).items(), key=lambda item: str(item[0])):
        chains = CHAINS[level].get(clock, 0)
        longest = -(-flops // chains) if chains else flops
        check(chains and longest <= MAX_CHAIN_FLOPS,
              f"{flops} scan flops on {clock} in {chains} chains of at most {longest}, limit {MAX_CHAIN_FLOPS}")


def scan_counts(design):
    scan = sum(1 for c in design.components if c[1].startswith("SDFH"))
    plain = [c for c in design.components if re.match(r"DFFHQN", c[1])]
    unswapped = [c for c in plain if "first_stage" not in c[0]]
    return scan, unswapped


def check_group(design, sizes, outline, settings, synthesized):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    check(abs(width - outline["group_width_um"]) < 0.01 and abs(height - outline["group_height_um"]) < 0.01,
          f"outline {width:.3f} x {height:.3f} um is the settings' {outline['group_width_um']:.3f} x {outline['group_height_um']:.3f}")
    check(1.2 <= width / height <= 1.4, f"aspect {width / height:.2f}, near 1.3")

    # Utilization
    macros = [c for c in design.components if c[1] in ("fakeregfile_128x64", "fakeram7_256x32")]
    cells = [c for c in design.components if c not in macros and not c[1].startswith("TAPCELL")]
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    check(abs(synthesized - outline["group_synth_area_um2"]) <= 0.02 * synthesized,
          f"the outline's synthesized area {outline['group_synth_area_um2']:.0f} um2 is the netlist's {synthesized:.0f} um2 (within 2%)")
    planned = (outline["group_cell_area_um2"] + outline["group_macro_area_um2"]) / core_area
    check(abs(planned - outline["group_utilization"]) < 0.01,
          f"synthesized cells and macros fill {100 * planned:.1f}% of the core, planned {100 * outline['group_utilization']:.0f}%")
    placed = (cell_area + macro_area) / core_area
    check(placed <= 0.70, f"placed cells and macros fill {100 * placed:.1f}% of the core, at most 70%")

    # Macros
    fifos = sorted((c for c in macros if c[1] == "fakeregfile_128x64"), key=lambda c: c[2])
    tables = sorted((c for c in macros if c[1] == "fakeram7_256x32"), key=lambda c: c[2])
    column_width = (core[2] - core[0]) / 4
    check(len(fifos) == 4 and len(tables) == 2, f"{len(fifos)} FIFOs and {len(tables)} slot tables")
    for link, fifo in enumerate(fifos):
        box = box_of(fifo, sizes)
        in_column = core[0] + link * column_width - 0.01 <= box[0] and box[2] <= core[0] + (link + 1) * column_width + 0.01
        # The FIFO stands on the first M4 track above the core edge, so it may sit up to one pitch high.
        on_edge = -0.01 < box[1] - core[1] < 0.049
        check(on_edge and fifo[4] == "N" and in_column,
              f"FIFO {fifo[0]} stands on the link edge in column {link}, R0 with its pins west ({fifo[4]}, "
              f"{box[1] - core[1]:.3f} um above the edge)")
    if len(tables) == 2:
        west, east = (box_of(t, sizes) for t in tables)
        check(abs(west[0] - core[0]) < 0.01 and core[3] - west[3] < 0.3 and tables[0][4] == "FN",
              f"table {tables[0][0]} in the north-west corner, MY with its pins east ({tables[0][4]})")
        check(abs(east[2] - core[2]) < 0.06 and core[3] - east[3] < 0.3 and tables[1][4] == "N",
              f"table {tables[1][0]} in the north-east corner, R0 with its pins west ({tables[1][4]})")

    # Keep-outs around the macros
    halos = [tuple(v + d for v, d in zip(box_of(m, sizes), (-MACRO_HALO_UM, -MACRO_HALO_UM, MACRO_HALO_UM, MACRO_HALO_UM)))
             for m in macros]
    intruders = [c[0] for c in cells if any(overlaps(box_of(c, sizes), h) for h in halos)]
    check(not intruders, f"no cell within {MACRO_HALO_UM} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pin sides and layers
    layers = {pin[0] for pin in design.pins.values()}
    check(layers <= {"M3", "M5"}, f"pins on M3 and M5 only ({' '.join(sorted(layers))})")
    misplaced = []
    for name, pin in design.pins.items():
        side = edge_of(pin, die)
        if re.match(r"(rx|tx)_", name) or name.startswith("scan_in") or name.startswith("scan_out"):
            index = bus_index(name)
            link = index // 32 if "_data" in name else (index // 2 if name.startswith("scan") else index)
            if side != "south" or not core[0] + link * column_width <= pin[1] <= core[0] + (link + 1) * column_width:
                misplaced.append(name)
        elif side != "north":
            misplaced.append(name)
    check(not misplaced, f"link and scan pins south above their column, the rest north ({len(misplaced)} misplaced"
          f"{': ' + misplaced[0] if misplaced else ''})")
    spans = []
    for bit in range(34):
        if bit < 32:
            xs = [design.pins[f"bcast_data[{32 * link + bit}]"][1] for link in range(32)]
        else:
            field = "bcast_valid" if bit == 32 else "bcast_marker"
            xs = [design.pins[f"{field}[{link}]"][1] for link in range(32)]
        spans.append(max(xs) - min(xs))
    check(max(spans) <= 3.5, f"broadcast bit groups span at most {max(spans):.2f} um (about 3 um)")
    outside = []
    for link in range(4):
        for bit in range(32):
            x = design.pins[f"align_data[{32 * link + bit}]"][1]
            if not core[0] + link * column_width <= x <= core[0] + (link + 1) * column_width:
                outside.append(f"align_data[{32 * link + bit}]")
    check(not outside, f"aligned outputs above their own link column ({len(outside)} outside)")

    # Routing layers and the M6 bands
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M6",
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, M2 to M6")
    bands = sorted((b[2], b[4]) for b in design.blockages if b[0] == "M6" and b[3] - b[1] >= width - 0.01)
    band_share = sum(top - bottom for bottom, top in bands) / height
    check(len(bands) == outline["band_count"] and abs(band_share - 1 / 3) < 0.01,
          f"{len(bands)} M6 bands across the partition, {100 * band_share:.1f}% of the height (a third)")
    strapped = [s for s in design.supply_m6 for b in bands if s[0] < b[1] and b[0] < s[1]]
    check(not strapped, f"no M6 supply strap in a band ({len(strapped)} found)")

    # Scan
    scan, unswapped = scan_counts(design)
    check(not unswapped, f"every flop but synchronizer first stages is a scan flop ({scan} scan, {len(unswapped)} not)")


def def_nets(path):
    """Pins of each net, as (instance, pin) with PIN for a port, from a DEF's NETS section."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return nets


def check_top_chains(design, def_path):
    """Each chain traced from its scan_in port: partition chains straight through their partition, the top's
    own through its flops, one clock each, at most MAX_CHAIN_FLOPS long, ending on its own scan_out."""
    masters = {c[0]: c[1] for c in design.components}
    nets = def_nets(def_path)
    net_of = {pin: net for net, pins in nets.items() for pin in pins}

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(16):
            if ("PIN", net) in nets.get(net, []):
                return net
            drivers = [(i, p) for i, p in nets.get(net, []) if p in ("GCLK", "Y") and i != "PIN"]
            if not drivers:
                return net
            inst = drivers[0][0]
            net = net_of.get((inst, "CLK" if masters.get(inst, "").startswith("ICG") else "A"))
        return net

    def successors(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master == "link_group" and pin.startswith("scan_in"):
                found.append(("group", inst, pin))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and depth < 12:
                # repair buffers a chain link with buffers or pairs of inverters
                found += successors(net_of.get((inst, "Y")), depth + 1)
        return found

    for chain in range(64 + CHAINS["sunangel_fe"]["clk"] + CHAINS["sunangel_fe"]["ring_clk"]):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, groups, end, fault = [], [], None, ""
        while net is not None and end is None and not fault:
            found = successors(net)
            if len(found) != 1:
                fault = f"{len(found)} loads after {flops[-1] if flops else groups[-1] if groups else 'the port'}"
            elif found[0][0] == "port":
                end = found[0][1]
            elif found[0][0] == "flop":
                flops.append(found[0][1])
                net = net_of.get((found[0][1], "QN"))
            else:
                groups.append(f"{found[0][1]}/{found[0][2]}")
                net = net_of.get((found[0][1], found[0][2].replace("scan_in", "scan_out")))
        if net is None and not fault:
            fault = "open"
        if chain < 64:
            wanted = f"u_group{chain // 8}/scan_in[{chain % 8}]"
            check(not fault and end == f"scan_out[{chain}]" and groups == [wanted] and not flops,
                  f"scan chain {chain} passes straight through {wanted} ({fault or f'{len(flops)} top flops'})")
            continue
        clocks = sorted({clock_root(flop) for flop in flops})
        wanted = "clk" if chain < 72 else "ring_clk"
        check(not fault and end == f"scan_out[{chain}]" and not groups and clocks == [wanted]
              and 0 < len(flops) <= MAX_CHAIN_FLOPS and not any("first_stage" in flop for flop in flops),
              f"scan chain {chain}: {len(flops)} flops on {' '.join(clocks) or 'no clock'}, "
              f"ends on {end or fault}{', last ' + flops[-1] if flops else ''}")


def check_top(design, sizes, outline, settings, def_path):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width - outline["die_width_um"]) < 0.01 and abs(height - outline["die_height_um"]) < 0.01,
          f"die {width:.3f} x {height:.3f} um is the settings' {outline['die_width_um']:.3f} x {outline['die_height_um']:.3f}")
    check(2.2 <= width / height <= 2.6, f"aspect {width / height:.2f}, near 2.4")

    # Partitions and channels
    groups = {int(c[0][len("u_group"):]): c for c in design.components if c[1] == "link_group"}
    check(sorted(groups) == list(range(8)), f"partitions u_group0 to u_group7 ({len(groups)} found)")
    if sorted(groups) != list(range(8)):
        return
    boxes = {index: box_of(c, sizes) for index, c in groups.items()}
    south = [boxes[i] for i in range(4)]
    north = [boxes[i] for i in range(4, 8)]
    check(all(groups[i][4] == "N" for i in range(4)) and all(groups[i][4] == "FS" for i in range(4, 8)),
          "south row R0, north row MX")
    check(all(south[i][2] <= south[i + 1][0] for i in range(3)) and all(north[i][2] <= north[i + 1][0] for i in range(3)),
          "u_group0..3 and u_group4..7 run west to east")
    channels = {"west": south[0][0] - die[0], "east": die[2] - south[3][2],
                "south strip": south[0][1] - die[1], "north strip": die[3] - north[0][3],
                "central": north[0][1] - south[0][3]}
    for column in range(3):
        channels[f"column {column}-{column + 1}"] = south[column + 1][0] - south[column][2]
    for name, size in channels.items():
        check(0 < size <= MAX_CHANNEL_UM, f"{name} channel {size:.2f} um, at most {MAX_CHANNEL_UM:.0f}")

    # Keep-outs: no top cell overlaps a partition
    cells = [c for c in design.components if c[1] != "link_group"]
    intruders = [c[0] for c in cells if any(overlaps(box_of(c, sizes), b) for b in boxes.values())]
    check(not intruders, f"no top cell over a partition ({len(intruders)} found)")

    # Pin sides
    misplaced = []
    for name, pin in design.pins.items():
        side = edge_of(pin, die)
        index = bus_index(name)
        if re.match(r"(rx|tx)_", name):
            link = index // 32 if "_data" in name else index
            group = boxes[link // 4]
            wanted = "south" if link < 16 else "north"
            if side != wanted or not group[0] <= pin[1] <= group[2]:
                misplaced.append(name)
        elif re.match(r"scan_(in|out)\[", name) and index < 64:
            group = boxes[index // 8]
            wanted = "south" if index < 32 else "north"
            if side != wanted or not group[0] <= pin[1] <= group[2]:
                misplaced.append(name)
        elif side != "west":
            misplaced.append(name)
    check(not misplaced, f"links and partition scan beside their partition, the rest west ({len(misplaced)} misplaced"
          f"{': ' + misplaced[0] if misplaced else ''})")
    layers = {pin[0] for pin in design.pins.values()}
    check(layers <= {"M3", "M4", "M5", "M6", "M7"}, f"pins on M7 and below ({' '.join(sorted(layers))})")
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, M2 to M7")

    # Cell area by channel
    # Cells and taps over each channel's area, with the crossings of the column channels counted in the central
    # channel. The limit leaves room for the clock tree and the hold buffers still to come.
    left, right = south[0][0], south[3][2]
    regions = {"west": [(die[0], die[1], left, die[3])],
               "central": [(left, south[0][3], right, north[0][1])],
               "east": [(right, die[1], die[2], die[3])],
               "south strip": [(left, die[1], right, south[0][1])],
               "north strip": [(left, north[0][3], right, die[3])]}
    for column in range(3):
        x1, x2 = south[column][2], south[column + 1][0]
        regions[f"column {column}-{column + 1}"] = [(x1, south[0][1], x2, south[0][3]), (x1, north[0][1], x2, north[0][3])]
    boxes_of_cells = [box_of(c, sizes) for c in cells]
    for name, parts in regions.items():
        area = 0.0
        for region in parts:
            area += sum((min(b[2], region[2]) - max(b[0], region[0])) * (min(b[3], region[3]) - max(b[1], region[1]))
                        for b in boxes_of_cells if overlaps(b, region))
        total = sum((r[2] - r[0]) * (r[3] - r[1]) for r in parts)
        check(area / total <= MAX_CHANNEL_FILL,
              f"{name} channel holds cells on {100 * area / total:.0f}% of its {total:.0f} um2, at most {100 * MAX_CHANNEL_FILL:.0f}%")

    check_top_chains(design, def_path)

    scan, unswapped = scan_counts(design)
    check(not unswapped, f"every flop but synchronizer first stages is a scan flop ({scan} scan, {len(unswapped)} not)")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    level, def_path, netlist, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    design = Def(def_path)
    sizes = lef_sizes(lefs)
    missing = {c[1] for c in design.components} - set(sizes)
    check(not missing, f"every master has a LEF size ({' '.join(sorted(missing)) or 'all found'})")
    outline = outline_settings()
    settings = flow_settings(level)
    if level == "link_group":
        check_group(design, sizes, outline, settings, netlist_area(netlist, sizes))
    else:
        check_top(design, sizes, outline, settings, def_path)
    check_chains(level, netlist)
    print(f"{level}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
