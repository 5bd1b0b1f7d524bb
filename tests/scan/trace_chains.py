#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths and polarity.

Each chain is followed from scan_in[k] through buffers and inverters to a scan flop's SI pin, then from the
flop's QN onwards, until it reaches scan_out[k]. A block given with --block is traced first, and its chains
count as single steps from its scan_in to its scan_out pins. Between a block's scan_out and the next step the
path may also pass AND2 cells, the isolation clamps of the north tiles, on either input. The flush shows that
they are open in scan mode. A chain that forks, loops, dead-ends or ends on another chain's output is an error,
and so is a scan flop that no chain reaches or a flop without scan. A spare flop, whose inputs and clock pin all
sit on a tie cell's output, belongs to no chain and is counted apart.
"""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLAMP = re.compile(r"^AND2x")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
FLOP_INPUTS = ("D", "SI", "SE", "CLK")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def module_body(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"trace_chains: module {top} not found in {path}")
    return match.group(1)


def bus_bits(body, port):
    """Bit names of a port, most significant first, as a concatenation lists them."""
    found = re.search(r"\b(?:input|output)\s+\[(\d+):(\d+)\]\s+" + re.escape(port) + r"\s*;", body)
    if not found:
        return [port]
    high, low = int(found.group(1)), int(found.group(2))
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def block_pins(text, ports):
    """Single-bit connections of a block instance's scan ports, from concatenations or single nets."""
    pins = {}
    for port, bits in ports.items():
        found = re.search(r"\." + port + r"\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", text, re.S)
        if not found:
            continue
        value = found.group(1).strip()
        nets = [net_name(part) for part in value.strip("{}").split(",")] if value.startswith("{") else [net_name(value)]
        if len(nets) != len(bits):
            sys.exit(f"trace_chains: {port} has {len(nets)} nets for {len(bits)} bits")
        pins.update(zip(bits, nets))
    return pins


def read_netlist(path, top, blocks=None):
    """Loads of every net, and the output net of every buffer, inverter, scan flop and block scan output."""
    blocks = blocks or {}
    body = module_body(path, top)

    loads = defaultdict(list)
    outputs = {}
    cells = {}
    assigns = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(right)].append(net_name(left))
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) == "module":
            continue
        cell, name = found.group(1), net_name(found.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3)) if net}
        if cell in blocks:
            pins = block_pins(found.group(3), blocks[cell]["ports"])
        cells[name] = (cell, pins)
        if cell in blocks:
            for chain in range(blocks[cell]["chains"]):
                if f"scan_in[{chain}]" in pins:
                    loads[pins[f"scan_in[{chain}]"]].append((name, f"scan_in[{chain}]"))
                if f"scan_out[{chain}]" in pins:
                    outputs[(name, chain)] = pins[f"scan_out[{chain}]"]
        elif BUFFER.match(cell) or INVERTER.match(cell) or CLAMP.match(cell):
            for pin in ("A", "B"):
                if pin in pins:
                    loads[pins[pin]].append((name, pin))
            if "Y" in pins:
                outputs[name] = pins["Y"]
        elif SCAN_FLOP.match(cell):
            for pin in ("SI", "SE"):
                if pin in pins:
                    loads[pins[pin]].append((name, pin))
            if "QN" in pins:
                outputs[name] = pins["QN"]
    return cells, loads, outputs, assigns


def follow(net, cells, loads, outputs, assigns, ports, blocks, clamps=False):
    """Scan inputs and ports reached from a net through buffers and inverters, and clamps where allowed."""
    reached = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, passed = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append(("port", net, inversions, passed))
        for other in assigns.get(net, []):
            pending.append((other, inversions, passed))
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if cell in blocks:
                reached.append(("block", (name, int(pin[len("scan_in["):-1])), inversions, passed))
            elif SCAN_FLOP.match(cell):
                if pin == "SI":
                    reached.append(("flop", name, inversions, passed))
            elif CLAMP.match(cell):
                if clamps and name in outputs:
                    pending.append((outputs[name], inversions, passed + 1))
            elif pin == "A" and name in outputs:
                pending.append((outputs[name], inversions + (1 if INVERTER.match(cell) else 0), passed))
    return reached


def trace(cells, loads, outputs, assigns, chains, blocks=None):
    blocks = blocks or {}
    ends = {f"scan_out[{k}]": k for k in range(chains)}
    results = []
    errors = []
    on_chain = {}
    for chain in range(chains):
        flops = []
        inversions = 0
        clamps = 0
        kind = "port"
        net = f"scan_in[{chain}]"
        while True:
            reached = follow(net, cells, loads, outputs, assigns, ends, blocks, clamps=kind == "block")
            if len(reached) != 1:
                where = flops[-1] if flops else net
                what = ", ".join(str(step[1]) for step in reached) or "nothing"
                errors.append(f"chain {chain}: after {where} ({len(flops)} flops) the path reaches {what}")
                break
            kind, name, passed, clamped = reached[0]
            inversions += passed
            clamps += clamped
            if kind == "port":
                if ends[name] != chain:
                    errors.append(f"chain {chain}: ends on {name}")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            if kind == "block":
                instance, block_chain = name
                block = blocks[cells[instance][0]]
                flops.extend(f"{instance}/{flop}" for flop in block["flops"][block_chain])
                inversions += block["inversions"][block_chain]
                if name not in outputs:
                    errors.append(f"chain {chain}: {instance} has no scan_out[{block_chain}]")
                    break
            else:
                flops.append(name)
                inversions += 1
            net = outputs[name]
        results.append((chain, flops, inversions, clamps))

    tied = {net for cell, pins in cells.values() if TIE.match(cell) for net in pins.values()}
    unchained = sorted(name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and name not in on_chain)
    spares = [name for name in unchained if all(cells[name][1].get(pin) in tied for pin in FLOP_INPUTS)]
    unchained = [name for name in unchained if name not in spares]
    for name in unchained[:20]:
        errors.append(f"scan flop on no chain: {name}")
    if len(unchained) > 20:
        errors.append(f"... and {len(unchained) - 20} more scan flops on no chain")
    for name, (cell, _) in cells.items():
        if cell in blocks:
            missed = [k for k in range(blocks[cell]["chains"]) if (name, k) not in on_chain]
            if missed:
                errors.append(f"block {name}: chains {missed} on no chain")
    plain = sorted(name for name, (cell, _) in cells.items() if PLAIN_FLOP.match(cell))
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    return results, errors, len(spares)


def read_block(spec):
    """A block's scan chains, from NAME=NETLIST, traced on their own."""
    name, path = spec.split("=", 1)
    body = module_body(path, name)
    ports = {port: bus_bits(body, port) for port in ("scan_in", "scan_out")}
    chains = len(ports["scan_in"])
    cells, loads, outputs, assigns = read_netlist(path, name)
    results, errors, spares = trace(cells, loads, outputs, assigns, chains)
    if errors:
        for error in errors:
            print(f"chains: ERROR block {name}: {error}")
        sys.exit(1)
    print(f"chains: block {name}, " + ", ".join(f"chain {k} {len(flops)} flops" for k, flops, _, _ in results)
          + f", {spares} spare flops")
    return name, {"ports": ports, "chains": chains, "flops": [result[1] for result in results],
                  "inversions": [result[2] for result in results]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chains' figures")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    args = parser.parse_args()

    blocks = dict(read_block(spec) for spec in args.block)
    cells, loads, outputs, assigns = read_netlist(args.netlist, args.top, blocks)
    results, errors, spares = trace(cells, loads, outputs, assigns, args.chains, blocks)

    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))
    scan_flops += sum(sum(len(flops) for flops in blocks[cell]["flops"]) for cell, _ in cells.values()
                      if cell in blocks)
    print(f"chains: {args.top}, {scan_flops} scan flops, {args.chains} chains, {spares} spare flops with every input tied")
    for chain, flops, inversions, clamps in results:
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, {polarity}, {clamps} clamps, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    for error in errors:
        print(f"chains: ERROR {error}")
    if errors:
        return 1

    with open(args.header, "w") as header:
        header.write(f"// Scan chains of {args.top}, traced from {args.netlist}\n")
        header.write(f"localparam int CHAINS = {args.chains};\n")
        lengths = ", ".join(str(len(result[1])) for result in results)
        inverts = ", ".join(f"1'b{result[2] % 2}" for result in results)
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
