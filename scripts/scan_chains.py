#!/usr/bin/env python3
# ============================================================================
#  scan_chains.py                  Scan chain table for the shift check
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
MODE_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
ASSIGN = "assign"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEARCH_DEPTH = 32


class ParseError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = set()

        with open(path) as source:
            text = re.sub(r"(?m)^\s*//.*$", "", source.read())
        instance = re.compile(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        declaration = re.compile(r"^(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
        assignment = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
        joins = 0

        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            port = declaration.match(statement)
            if port:
                high, low, name = port.groups()
                if high is None:
                    self.ports.add(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports.add(f"{name}[{bit}]")
                continue
            # An assign joins two nets, like a buffer that takes no place
            join = assignment.match(statement)
            if join:
                target, value = (plain(name) for name in join.groups())
                joins += 1
                name = f"{ASSIGN}{joins}"
                self.master[name] = ASSIGN
                self.pins[name] = {"A": value, "Y": target}
                self.loads[value].append((name, "A"))
                self.driver[target] = (name, "Y")
                continue
            match = instance.match(statement)
            if not match:
                raise ParseError(f"netlist statement not understood: {statement[:80]}")
            master, name, body = match.groups()
            name = plain(name)
            self.master[name] = master
            pins = {}
            for pin, net in connection.findall(body):
                if not net or net.startswith("{"):
                    continue
                net = plain(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins

    def scan_flops(self):
        return [name for name, master in self.master.items() if SCAN_FLOP.match(master)]

    def edge(self, name):
        return "fall" if SCAN_FLOP.match(self.master[name]).group(1) == "L" else "rise"

    # Scan inputs and ports that a net reaches through buffers and
    # inverters, each with the inverters passed on the way.
    def scan_loads(self, net):
        found = []
        seen = {net}
        queue = deque([(net, 0, 0, 0)])
        while queue:
            net, inverters, buffers, depth = queue.popleft()
            if net.startswith("scan_out[") and net in self.ports:
                found.append(("port", net, inverters, buffers))
            for name, pin in self.loads.get(net, []):
                master = self.master[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverters, buffers))
                elif depth < SEARCH_DEPTH and (pin == "A" or self.mode_gate(name, pin)):
                    inverting = bool(INVERTER.match(master))
                    buffering = bool(BUFFER.match(master)) or self.mode_gate(name, pin)
                    if inverting or buffering or master == ASSIGN:
                        output = self.pins[name].get("Y")
                        if output and output not in seen:
                            seen.add(output)
                            queue.append((output, inverters + inverting,
                                          buffers + buffering, depth + 1))
        return found

    # An AND gate whose other input is scan_mode, through buffers and an even
    # number of inverters, passes the chain in scan mode. Timing repair may
    # swap the gate's two inputs.
    def mode_gate(self, name, pin):
        if not MODE_GATE.match(self.master[name]) or pin not in ("A", "B"):
            return False
        net = self.pins[name].get("B" if pin == "A" else "A")
        inverters = 0
        for _ in range(SEARCH_DEPTH):
            if net == "scan_mode":
                return inverters % 2 == 0
            driver = self.driver.get(net)
            if driver is None:
                return False
            source = driver[0]
            master = self.master[source]
            if INVERTER.match(master):
                inverters += 1
            elif not (BUFFER.match(master) or master == ASSIGN):
                return False
            net = self.pins[source].get("A")
        return False

    # The port that clocks a flop, back through the clock tree and its gates.
    def clock_port(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.ports:
                return net
            if net not in self.driver:
                return None
            cell, _ = self.driver[net]
            master = self.master[cell]
            if CLOCK_GATE.match(master):
                net = self.pins[cell].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master) or master == ASSIGN:
                net = self.pins[cell].get("A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
#  Chain trace
# ----------------------------------------------------------------------------

def trace(netlist, chain):
    result = {"flops": [], "inverters": 0, "buffers": 0, "error": ""}
    start = f"scan_in[{chain}]"
    if start not in netlist.ports:
        result["error"] = f"no port {start}"
        return result
    net = start
    visited = set()
    while True:
        found = netlist.scan_loads(net)
        if not found:
            last = result["flops"][-1] if result["flops"] else start
            result["error"] = f"broken after {last}: no scan input or scan_out on its output"
            return result
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            result["error"] = f"forks at net {net} into {names}"
            return result
        kind, name, inverters, buffers = found[0]
        result["inverters"] += inverters
        result["buffers"] += buffers
        if kind == "port":
            if name != f"scan_out[{chain}]":
                result["error"] = f"ends at {name}"
            return result
        if name in visited:
            result["error"] = f"loops at {name}"
            return result
        visited.add(name)
        result["flops"].append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            result["error"] = f"{name} has no QN net"
            return result


# ----------------------------------------------------------------------------
#  Records of the flow
# ----------------------------------------------------------------------------

def read_record(path):
    header = re.compile(r"^chain\s+clock\s+flops\s+first / last$")
    row = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)$")
    chains = {}
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if line.strip()]
    if not lines or not header.match(lines[0].strip()):
        raise ParseError(f"{path}: first line is not the chain record header")
    for number, line in enumerate(lines[1:], start=2):
        match = row.match(line.strip())
        if not match:
            raise ParseError(f"{path}:{number}: row not understood: {line}")
        chain, clock, length, first, last = match.groups()
        chain, length = int(chain), int(length)
        if chain != len(chains):
            raise ParseError(f"{path}:{number}: chain {chain} out of order")
        if length < 1:
            raise ParseError(f"{path}:{number}: chain {chain} has no flops")
        chains[chain] = {"clock": clock, "length": length, "first": plain(first), "last": plain(last)}
    if not chains:
        raise ParseError(f"{path}: no chains")
    return chains


def read_def_chains(path):
    chains = {}
    inside = False
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("SCANCHAINS"):
                inside = True
                continue
            if inside:
                if line.startswith("END SCANCHAINS"):
                    break
                text.append(line)
    if not inside:
        return None
    for entry in " ".join(text).split(";"):
        tokens = re.sub(r"\([^)]*\)", " ", entry).split()
        if not tokens:
            continue
        start = re.search(r"\+\s*START\s+PIN\s+scan_in\\?\[(\d+)\\?\]", entry)
        if not start:
            raise ParseError(f"{path}: scan chain without a scan_in start: {entry.strip()[:80]}")
        flops = []
        section = None
        floating = False
        for token in tokens:
            if token == "+":
                section = None
            elif token in ("FLOATING", "ORDERED"):
                section = token
                floating |= token == "FLOATING"
            elif section:
                flops.append(plain(token))
        if not flops:
            raise ParseError(f"{path}: scan chain {start.group(1)} lists no flops")

        # Floating flops have no order, so the ends are not compared
        chains[int(start.group(1))] = {"clock": "", "length": len(flops),
                                       "first": None if floating else flops[0],
                                       "last": None if floating else flops[-1]}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ParseError(f"{path}: scan chains are not numbered 0 to N-1")
    return chains


# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Chain lengths and a trace of the chains in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", help="chain record of the scan stitch stage")
    parser.add_argument("--def", dest="def_file", help="DEF that may carry SCANCHAINS")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        source = None
        chains = None
        if args.record:
            chains = read_record(args.record)
            source = "record"
        elif args.def_file:
            chains = read_def_chains(args.def_file)
            source = "def" if chains else None
    except (OSError, ParseError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    ports = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
    if not ports:
        print("scan_chains: the netlist has no scan_in port", file=sys.stderr)
        return 2
    traces = {chain: trace(netlist, chain) for chain in ports}
    if chains is None:
        source = "trace"
        chains = {}
        for chain, found in traces.items():
            if found["error"]:
                print(f"scan_chains: chain {chain} {found['error']}, so its length is unknown", file=sys.stderr)
                return 2
            chains[chain] = {"clock": "", "length": len(found["flops"]),
                             "first": found["flops"][0], "last": found["flops"][-1]}
    if sorted(chains) != ports:
        print(f"scan_chains: {len(chains)} chains from the {source}, {len(ports)} scan_in ports", file=sys.stderr)
        return 2

    # Cross-check of the trace against the chosen source
    status = 0
    rows = []
    for chain in ports:
        given = chains[chain]
        found = traces[chain]
        flops = found["flops"]
        clock = None
        edges = ""
        if flops:
            clock = netlist.clock_port(flops[0])
            falling = sum(1 for name in flops if netlist.edge(name) == "fall")
            edges = f"{falling}f" if falling else ""
        note = found["error"]
        if not note:
            if len(flops) != given["length"]:
                note = f"trace finds {len(flops)} flops"
            elif given["first"] and (flops[0], flops[-1]) != (given["first"], given["last"]):
                note = f"trace runs {flops[0]} to {flops[-1]}"
            elif found["inverters"] % 2:
                note = f"{found['inverters']} inverters between the flops, an odd number"
        if note:
            status = 1
        rows.append([str(chain), given["clock"] or clock or "-", str(given["length"]), source,
                     str(len(flops)), str(found["inverters"]), str(found["buffers"]), edges or "-",
                     note or "ok"])

    # Every scan flop must sit in a chain
    total = len(netlist.scan_flops())
    stitched = sum(chains[chain]["length"] for chain in ports)
    if total != stitched:
        print(f"scan_chains: {total} scan flops in the netlist, {stitched} in the chains", file=sys.stderr)
        status = 1

    with open(args.table, "w") as table:
        table.write("chain\tclock\tlength\tsource\ttraced\tinverters\tbuffers\tfalling\ttrace\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    with open(args.plusargs, "w") as plusargs:
        plusargs.write(f"+chains={len(ports)}\n")
        for chain in ports:
            plusargs.write(f"+length_{chain}={chains[chain]['length']}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
