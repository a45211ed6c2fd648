#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_flush.py             Scan flush vectors from final netlists
# ----------------------------------------------------------------------
"""Simulation copies of final netlists, and scan flush vectors for them.

The chain lists that layout writes give the order and length of every chain.
The netlist gives its polarity: each walk from a scan input back to the cell
that drives it passes buffers, inverters and lockup latches, and every scan
flop inverts. A walk that does not end at the cell before it in the list is
reported, and the simulation then shows what that costs.
"""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
VT_SUFFIX      = re.compile(r"_ASAP7_75t_(L|SL)\b")
OUTPUT_PINS    = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MARGIN_BITS    = 64


# ======================================================================
# Netlist reading
# ======================================================================
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def unescape_list_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def split_bits(expression):
    """Nets of a connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [plain(part) for part in reversed(parts)]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header_end = text.index(";", text.index("module"))
        body = text[header_end + 1:]
        self.ports = {}
        for match in PORT.finditer(body):
            direction, _, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        self.alias = {plain(target): plain(source) for target, source in ASSIGN.findall(body)}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[pin] = split_bits(expression)
            self.pins[name] = pins

    def index_drivers(self, block_outputs):
        """block_outputs: cell name -> set of its output ports."""
        for name, cell in self.cells.items():
            outputs = block_outputs.get(cell, OUTPUT_PINS)
            for pin, nets in self.pins[name].items():
                if pin in outputs:
                    for bit, net in enumerate(nets):
                        self.driver[net] = (name, pin, bit)

    def net(self, instance, pin, bit=0):
        nets = self.pins[instance].get(pin, [])
        return nets[bit] if bit < len(nets) else None

    def walk(self, net):
        """From a net back to the cell or port that feeds it through buffers,
        inverters and latches. Returns (kind, name, inversions, latches)."""
        inversions = 0
        latches = 0
        for _ in range(1000):
            if net is None:
                return ("open", None, inversions, latches)
            if self.ports.get(net) == "input":
                return ("port", net, inversions, latches)
            if net in self.alias:
                net = self.alias[net]
                continue
            if net not in self.driver:
                return ("undriven", net, inversions, latches)
            instance, pin, bit = self.driver[net]
            cell = self.cells[instance]
            if cell.startswith("INV"):
                inversions += 1
                net = self.net(instance, "A")
            elif cell.startswith(("BUF", "HB")):
                net = self.net(instance, "A")
            elif cell.startswith("DLL"):
                latches += 1
                net = self.net(instance, "D")
            elif cell.startswith("SDFH"):
                return ("flop", instance, inversions, latches)
            elif pin in ("scan_out",):
                return ("block", f"{instance}/scan_out[{bit}]", inversions, latches)
            else:
                return ("other", f"{instance} ({cell}.{pin})", inversions, latches)
        return ("loop", net, inversions, latches)


# ======================================================================
# Chain lists
# ======================================================================
def read_lane_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain"):
            chains.append([])
        elif line.strip():
            chains[-1].append(unescape_list_name(line.split()[0]))
    return chains


def chain_flops(path):
    """Flops of every chain in order, from either level's list."""
    text = Path(path).read_text()
    if " top " in text.splitlines()[0]:
        return [[name for name, kind in chain if kind == "flop"] for chain in read_top_chains(path)]
    return read_lane_chains(path)


def read_top_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain"):
            chains.append([])
        elif line.strip():
            fields = line.split()
            chains[-1].append((unescape_list_name(fields[0]), fields[1]))
    return chains


# ======================================================================
# Polarity and structure
# ======================================================================
def lane_analysis(netlist, chains):
    netlist.index_drivers({})
    result = []
    for index, cells in enumerate(chains):
        inversions = 0
        latches = 0
        misses = []
        previous = f"scan_in[{index}]"
        for cell in cells:
            kind, name, inverted, passed = netlist.walk(netlist.net(cell, "SI"))
            if name != previous:
                misses.append(f"{cell}.SI from {kind} {name}, not {previous}")
            inversions += inverted
            latches += passed
            previous = cell
        kind, name, inverted, passed = netlist.walk(f"scan_out[{index}]")
        if name != previous:
            misses.append(f"scan_out[{index}] from {kind} {name}, not {previous}")
        inversions += inverted
        latches += passed
        result.append({"chain": index, "length": len(cells), "inverters": inversions,
                       "latches": latches, "polarity": (len(cells) + inversions) % 2,
                       "misses": misses})
    return result


def top_analysis(netlist, chains, lane_netlist, lane_result):
    lane_outputs = {name for name, direction in lane_netlist.ports.items() if direction == "output"}
    lane_outputs = {name.split("[")[0] for name in lane_outputs}
    netlist.index_drivers({"bex_lane": lane_outputs,
                           "fakeram7_256x256": {"rd_out"}})
    result = []
    for index, entries in enumerate(chains):
        inversions = 0
        latches = 0
        flops = 0
        lane_length = 0
        misses = []
        previous = None
        for name, kind in entries:
            if kind == "latch":
                continue
            if kind == "port" and previous is None:
                previous = name
                continue
            if kind == "flop":
                reached = netlist.walk(netlist.net(name, "SI"))
                flops += 1
                current = name
            elif kind == "lane" and "/scan_in[" in name:
                instance, bit = re.match(r"(\w+)/scan_in\[(\d+)\]", name).groups()
                reached = netlist.walk(netlist.net(instance, "scan_in", int(bit)))
                lane = lane_result[int(bit)]
                lane_length = lane["length"]
                inversions += lane["inverters"]
                latches += lane["latches"]
                current = None
            elif kind == "lane":
                previous = name
                continue
            else:
                reached = netlist.walk(name)
                current = name
            found, source, inverted, passed = reached
            if source != previous:
                misses.append(f"{name} from {found} {source}, not {previous}")
            inversions += inverted
            latches += passed
            previous = current
        length = flops + lane_length
        result.append({"chain": index, "length": length, "inverters": inversions,
                       "latches": latches, "polarity": (length + inversions) % 2, "misses": misses})
    return result


# ======================================================================
# Flush pattern
# ======================================================================
# Every 24-bit frame holds 10, the chain number, the frame number and
# alternating bits, so no chain's stream matches another's or its own at
# any other shift over the compared window.
def stream(chain, bits):
    out = []
    frame = 0
    while len(out) < bits:
        word = [1, 0]
        word += [(chain >> k) & 1 for k in range(6)]
        word += [(frame >> k) & 1 for k in range(8)]
        word += [1, 0] * 4
        out += word
        frame += 1
    return out[:bits]


def as_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def distinct_windows(streams, lengths, cycles):
    """Each chain's window against every chain's stream, as a chain of any
    length from none to twice its own would deliver it."""
    values = [as_int(bits) for bits in streams]
    for chain, length in enumerate(lengths):
        window = cycles - length
        mask = (1 << window) - 1
        wanted = values[chain] & mask
        for other, value in enumerate(values):
            for shift in range(-length, length + 1):
                if other == chain and shift == 0:
                    continue
                if shift <= 0:
                    seen = (value >> -shift) & mask
                    known = mask
                else:
                    seen = (value << shift) & mask
                    known = mask & ~((1 << shift) - 1)
                if (seen ^ wanted) & known == 0:
                    return f"chain {chain} matches chain {other} shifted by {shift}"
    return None


def write_vectors(out, result, width):
    lengths = [entry["length"] for entry in result]
    cycles = max(lengths) * 2 + MARGIN_BITS
    streams = [stream(entry["chain"], cycles) for entry in result]
    clash = distinct_windows(streams, lengths, cycles)
    if clash:
        sys.exit(f"scan_flush: flush pattern not distinct: {clash}")

    digits = (width + 3) // 4
    with open(out / "scan_in.hex", "w") as drive, open(out / "scan_expect.hex", "w") as expect, \
         open(out / "scan_check.hex", "w") as check:
        drive.write(f"{cycles:0{digits}x}\n")
        for cycle in range(cycles):
            value_in = 0
            value_out = 0
            value_check = 0
            for entry, bits in zip(result, streams):
                chain = entry["chain"]
                value_in |= bits[cycle] << chain
                if cycle >= entry["length"]:
                    value_out |= (bits[cycle - entry["length"]] ^ entry["polarity"]) << chain
                    value_check |= 1 << chain
            drive.write(f"{value_in:0{digits}x}\n")
            expect.write(f"{value_out:0{digits}x}\n")
            check.write(f"{value_check:0{digits}x}\n")

    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tlength\tinverters\tlatches\tpolarity\tmisses\n")
        for entry in result:
            table.write(f"{entry['chain']}\t{entry['length']}\t{entry['inverters']}\t"
                        f"{entry['latches']}\t{'inverting' if entry['polarity'] else 'true'}\t"
                        f"{len(entry['misses'])}\n")
    misses = sum(len(entry["misses"]) for entry in result)
    print(f"scan_flush: {len(result)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{sum(entry['polarity'] for entry in result)} inverting, {cycles} shift cycles, "
          f"{misses} hops off the chain list")
    for entry in result:
        for miss in entry["misses"][:4]:
            print(f"  chain {entry['chain']}: {miss}")


# ======================================================================
# Simulation copy
# ======================================================================
# Every threshold voltage maps to the kit's RVT model of the same cell,
# and cells with no pins are left out.
def simulation_copy(source, target, swap, cut):
    text = Path(source).read_text()
    text = VT_SUFFIX.sub("_ASAP7_75t_R", text)
    lines = [line for line in text.splitlines(keepends=True)
             if not PHYSICAL_CELLS.match(line.strip()) or "()" not in line]
    text = "".join(lines)

    def si_span(instance):
        start = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", re.M).search(text)
        if not start:
            sys.exit(f"scan_flush: no instance {instance}")
        end = text.index(");", start.end())
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
        return match.start(1), match.end(1)

    edits = []
    if swap:
        first, second = (si_span(escape(name)) for name in swap)
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        edits += [(first, second_net), (second, first_net)]
    if cut:
        edits.append((si_span(escape(cut)), "1'b0"))
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    Path(target).write_text(text)


def escape(name):
    name = unescape_list_name(name)
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    copy = sub.add_parser("netlist")
    copy.add_argument("source")
    copy.add_argument("target")
    copy.add_argument("--chains")
    copy.add_argument("--swap-si", nargs=2, metavar=("CHAIN:CELL", "CHAIN:CELL"),
                      help="exchange the scan inputs of two cells, counted from scan_in")
    copy.add_argument("--cut-si", metavar="CHAIN:CELL", help="tie one cell's scan input low")
    lane = sub.add_parser("lane")
    top = sub.add_parser("top")
    for command in (lane, top):
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--out", required=True)
    top.add_argument("--lane-netlist", required=True)
    top.add_argument("--lane-chains", required=True)
    args = parser.parse_args()

    if args.command == "netlist":
        swap = cut = None
        if args.swap_si or args.cut_si:
            chains = chain_flops(args.chains)

            def cell(place):
                chain, position = (int(field) for field in place.split(":"))
                print(f"scan_flush: chain {chain} cell {position} is {chains[chain][position]}")
                return chains[chain][position]

            swap = [cell(place) for place in args.swap_si] if args.swap_si else None
            cut = cell(args.cut_si) if args.cut_si else None
        simulation_copy(args.source, args.target, swap, cut)
        return

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.command == "lane":
        result = lane_analysis(Netlist(args.netlist), read_lane_chains(args.chains))
        write_vectors(out, result, 15)
    else:
        lane_netlist = Netlist(args.lane_netlist)
        lane_result = lane_analysis(lane_netlist, read_lane_chains(args.lane_chains))
        lane_misses = sum(len(entry["misses"]) for entry in lane_result)
        print(f"scan_flush: lane netlist, {lane_misses} hops off the lane's chain list")
        for entry in lane_result:
            for miss in entry["misses"][:2]:
                print(f"  lane chain {entry['chain']}: {miss}")
        result = top_analysis(Netlist(args.netlist), read_top_chains(args.chains),
                              lane_netlist, lane_result)
        write_vectors(out, result, 60)


if __name__ == "__main__":
    main()
