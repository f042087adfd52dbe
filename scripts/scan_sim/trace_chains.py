#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from each scan_in port to its scan_out port."""

import argparse
import re
import sys
from collections import defaultdict

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB[0-9])")
INVERTER = re.compile(r"^(INVx|CKINV)")
LATCH = re.compile(r"^(DLLx|DHLx)")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
BUS_PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.DOTALL)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
        return "const:" + text
    return text


def split_bus(text, width):
    """Net names of a pin connection, indexed by bit."""
    text = text.strip()
    if text.startswith("{"):
        items = []
        for item in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
            items.append(net_name(item))
        if width is None:
            width = len(items)
        if len(items) != width:
            raise ValueError(f"{len(items)} nets for a {width}-bit pin")
        return {width - 1 - index: name for index, name in enumerate(items)}
    if width is None or width == 1:
        return {0: net_name(text)}
    name = net_name(text)
    return {bit: f"{name}[{bit}]" for bit in range(width)}


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.buses = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                if self.module is None:
                    self.module = statement.split()[1].split("(")[0]
                continue
            if word in ("wire", "endmodule"):
                continue
            if word in ("input", "output", "inout"):
                match = BUS_PORT.match(statement)
                msb = int(match.group(2)) if match.group(2) else None
                for name in match.group(4).split(","):
                    self.ports[net_name(name)] = (match.group(1), msb)
                continue
            if SKIPPED.match(word):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if not match:
                continue
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {pin: connection for pin, connection in PIN.findall(body)}
            self.cells[name] = (master, pins)

    def bind(self, widths):
        """Index the loads of every net. widths gives the bus pins of block instances."""
        for name, (master, pins) in self.cells.items():
            for pin, connection in pins.items():
                bits = split_bus(connection, widths.get(master, {}).get(pin))
                for bit, net in bits.items():
                    key = pin if len(bits) == 1 else f"{pin}[{bit}]"
                    self.loads[net].append((name, key))
                    if len(bits) > 1:
                        self.buses[(name, key)] = net

    def port_width(self, name):
        direction, msb = self.ports[name]
        return 1 if msb is None else msb + 1

    def pin_net(self, cell, pin):
        master, pins = self.cells[cell]
        if (cell, pin) in self.buses:
            return self.buses[(cell, pin)]
        if pin not in pins:
            return None
        return net_name(pins[pin])


class Tracer:
    def __init__(self, netlist, block_chains):
        self.netlist = netlist
        self.block_chains = block_chains

    def successors(self, net, inversions, path, depth=0):
        """Chain ends reachable from net through buffers and inverters."""
        found = []
        if depth > 64:
            return found
        for cell, pin in self.netlist.loads.get(net, []):
            master = self.netlist.cells[cell][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", cell, None, inversions, path))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", cell, None, inversions, path))
            elif master in self.block_chains and pin.startswith("scan_in["):
                found.append(("block", cell, int(pin[8:-1]), inversions, path))
            elif BUFFER.match(master) and pin == "A":
                found += self.successors(self.netlist.pin_net(cell, "Y"), inversions, path + [cell], depth + 1)
            elif INVERTER.match(master) and pin == "A":
                found += self.successors(self.netlist.pin_net(cell, "Y"), inversions + 1, path + [cell], depth + 1)
        if net in self.end_ports:
            found.append(("port", net, None, inversions, path))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        self.end_ports = {f"scan_out[{bit}]" for bit in range(self.netlist.port_width("scan_out"))}
        result = {"chain": index, "flops": 0, "inverters": 0, "lockups": 0, "blocks": [], "first": "-",
                  "last": "-", "error": ""}
        net = start
        visited = set()
        while True:
            ends = self.successors(net, 0, [])
            if not ends:
                result["error"] = f"chain stops at net {net} after {result['flops']} flops"
                return result
            if len(ends) > 1:
                names = ", ".join(end[1] for end in ends[:4])
                result["error"] = f"chain forks at net {net} into {names}"
                return result
            kind, what, bit, inversions, path = ends[0]
            result["inverters"] += inversions
            if what in visited:
                result["error"] = f"chain loops at {what}"
                return result
            visited.add(what)
            if kind == "port":
                if what != end:
                    result["error"] = f"chain ends on {what}"
                return result
            if kind == "flop":
                result["flops"] += 1
                if result["first"] == "-":
                    result["first"] = what
                result["last"] = what
                self.chained.add(what)
                net = self.netlist.pin_net(what, "QN")
            elif kind == "latch":
                result["lockups"] += 1
                net = self.netlist.pin_net(what, "Q")
            else:
                length, inverters, error = self.block_chains[self.netlist.cells[what][0]][bit]
                if error:
                    result["error"] = f"{what} chain {bit}: {error}"
                    return result
                result["flops"] += length
                result["inverters"] += inverters
                result["blocks"].append(f"{what}:{bit}")
                net = self.netlist.pin_net(what, f"scan_out[{bit}]")
            if net is None:
                result["error"] = f"no output net on {what}"
                return result

    def trace_all(self):
        self.chained = set()
        chains = [self.trace(index) for index in range(self.netlist.port_width("scan_in"))]
        return chains


def read_report(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            lengths[int(row["chain"])] = int(row["flops"])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block instantiated in the netlist, traced first")
    parser.add_argument("--report", help="the flow's chain report, compared for the chains it lists")
    parser.add_argument("--output", required=True, help="tsv of the expected chains")
    arguments = parser.parse_args()

    block_chains = {}
    widths = {}
    for item in arguments.block:
        module, path = item.split("=", 1)
        block = Netlist(path)
        block.bind({})
        tracer = Tracer(block, {})
        chains = tracer.trace_all()
        block_chains[module] = {chain["chain"]: (chain["flops"], chain["inverters"], chain["error"])
                                for chain in chains}
        widths[module] = {name: block.port_width(name) for name in block.ports}
        print(f"trace_chains: block {module} from {path}: "
              + ", ".join(f"chain {chain['chain']} {chain['flops']} flops" for chain in chains))

    netlist = Netlist(arguments.netlist)
    netlist.bind(widths)
    tracer = Tracer(netlist, block_chains)
    chains = tracer.trace_all()
    report = read_report(arguments.report) if arguments.report else {}

    scan_flops = {name for name, (master, pins) in netlist.cells.items() if SCAN_FLOP.match(master)}
    unchained = scan_flops - tracer.chained
    problems = 0
    with open(arguments.output, "w") as handle:
        handle.write("chain\tflops\tinverting_cells\tlockups\tinverting\treport_flops\tblocks\tfirst\tlast\tcomplete\terror\n")
        for chain in chains:
            own_inversions = chain["inverters"]
            complete = "no" if chain["error"] else "yes"
            # Every scan flop drives the chain from QN, so a chain must invert once per flop. Any
            # other inverting cell on it must come in pairs, and the expected polarity is the flops' alone.
            if not chain["error"] and own_inversions % 2:
                chain["error"] = f"{own_inversions} inverting cells besides the flops"
            reported = report.get(chain["chain"], "-")
            if not chain["error"] and reported != "-" and reported != chain["flops"] and not chain["blocks"]:
                chain["error"] = f"the flow's report gives {reported} flops"
            if chain["error"]:
                problems += 1
            handle.write("\t".join(str(value) for value in (
                chain["chain"], chain["flops"], own_inversions, chain["lockups"], chain["flops"] % 2, reported,
                ",".join(chain["blocks"]) or "-", chain["first"], chain["last"], complete, chain["error"] or "-")) + "\n")
    total = sum(chain["flops"] for chain in chains)
    print(f"trace_chains: {netlist.module}: {len(chains)} chains, {total} flops on them, "
          f"{len(scan_flops)} scan flops in the netlist, {len(unchained)} on no chain")
    for chain in chains:
        if chain["error"]:
            print(f"trace_chains: chain {chain['chain']}: {chain['error']}")
    if unchained:
        problems += 1
        print("trace_chains: on no chain: " + ", ".join(sorted(unchained)[:10]))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
