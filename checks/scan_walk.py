#!/usr/bin/env python3
# Scan chain description against the netlist: scan_walk.py NETLIST DESCRIPTION

import hashlib
import os
import re
import sys

CHECK = "check-chains"
failed = []
passed = 0
held = 0


def pending_rows():
    rows = {}
    name = os.environ.get("PENDING") or "signoff/pending"
    if not os.path.isfile(name):
        return rows
    with open(name) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


# Items
# One line an item, and the verdict last, as the layout checks print them. A row of the pending
# list keyed chains-ITEM (with the derivative's prefix) holds a failed item open.
def item(name, ok, text):
    global passed, held
    if ok:
        print(f"  ok    {name:<16} {text}")
        passed += 1
        return
    key = f"{os.environ.get('PENDING_PREFIX', '')}chains-{name}"
    rows = pending_rows()
    if key in rows:
        print(f"  open  {name:<16} {text}, open (pending): {rows[key]}")
        held += 1
    else:
        print(f"  FAIL  {name:<16} {text}")
        failed.append(f"{name}: {text}")


def fail_check(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


def finish(summary):
    if failed:
        print(f"FAIL {CHECK}: {'; '.join(failed)}")
        sys.exit(1)
    open_text = f", {held} open (pending)" if held else ""
    print(f"PASS {CHECK}: {summary} ({passed} items{open_text})")
    sys.exit(0)


if len(sys.argv) != 3:
    fail_check("usage: scan_walk.py NETLIST DESCRIPTION")
netlist_name, description_name = sys.argv[1:]
for name, what in ((netlist_name, "netlist"), (description_name, "scan chain description")):
    if not os.path.isfile(name):
        fail_check(f"no {what} {name}")


# Netlist
# A flat module of cell instances with named connections, wire and port declarations and
# assign statements between nets. Anything else stops the check, since the walk could not
# follow it.
with open(netlist_name, "rb") as handle:
    netlist_bytes = handle.read()
netlist_sum = hashlib.sha256(netlist_bytes).hexdigest()
netlist_text = netlist_bytes.decode("ascii", errors="replace")
del netlist_bytes

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
tokens = [token for token in TOKEN.findall(netlist_text) if not token.startswith(("//", "/*"))]
del netlist_text
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d+'[bB][01]$")


class Stop(Exception):
    pass


def line_of(index):
    with open(netlist_name, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    count = 0
    for match in TOKEN.finditer(text):
        if match.group().startswith(("//", "/*")):
            continue
        if count == index:
            return text.count("\n", 0, match.start()) + 1
        count += 1
    return text.count("\n") + 1


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def net_key(name):
    # An escaped name of plain characters is the same identifier as the unescaped one.
    if name.startswith("\\") and SIMPLE.match(name[1:]):
        return name[1:]
    return name


cursor = 0


def peek():
    return tokens[cursor] if cursor < len(tokens) else ""


def take(expected=None):
    global cursor
    if cursor >= len(tokens):
        raise Stop("netlist ends early")
    token = tokens[cursor]
    if expected is not None and token != expected:
        raise Stop(f"'{expected}' expected, '{token}' found")
    cursor += 1
    return token


def take_name():
    token = take()
    if not (token.startswith("\\") or SIMPLE.match(token)):
        raise Stop(f"name expected, '{token}' found")
    return token


def take_net():
    token = take()
    if CONSTANT.match(token):
        return "const:" + token[-1]
    if not (token.startswith("\\") or SIMPLE.match(token)):
        raise Stop(f"net expected, '{token}' found")
    if peek() == "[":
        take("[")
        index = take()
        if not index.isdigit():
            raise Stop(f"bit select '{index}' of {token}")
        take("]")
        return f"{net_key(token)}[{index}]"
    if net_key(token) in buses:
        raise Stop(f"whole bus {token} in a connection")
    return net_key(token)


ports = {}
buses = set()
cells = {}
connections = {}
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


try:
    take("module")
    design = plain(take_name())
    take("(")
    while peek() != ")":
        take_name()
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = net_key(take_name())
                if keyword != "wire":
                    if width is None:
                        ports[name] = keyword
                    else:
                        buses.add(name)
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = keyword
                elif width is not None:
                    buses.add(name)
                if take() == ";":
                    break
        elif keyword == "assign":
            left = take_net()
            take("=")
            right = take_net()
            take(";")
            left, right = root(left), root(right)
            if left != right:
                # A constant stays the root, so that a net tied off reads as the constant.
                if left.startswith("const:"):
                    left, right = right, left
                parent[left] = right
        elif keyword.startswith("\\") or SIMPLE.match(keyword):
            instance = plain(take_name())
            if instance in cells:
                raise Stop(f"instance {instance} twice")
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take_name()
                take("(")
                if peek() == "{":
                    # A macro's bus pin takes a concatenation, most significant bit first.
                    take("{")
                    bits = [take_net()]
                    while peek() == ",":
                        take(",")
                        bits.append(take_net())
                    take("}")
                    for place, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - place}]"] = net
                elif peek() != ")":
                    pins[pin] = take_net()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            cells[instance] = (keyword, pins)
        else:
            raise Stop(f"statement '{keyword}'")
    take("endmodule")
    if cursor != len(tokens):
        raise Stop(f"'{peek()}' after endmodule: more than one module")
except (Stop, ValueError) as error:
    fail_check(f"netlist {netlist_name} not followed at line {line_of(max(cursor - 1, 0))}: {error}")
del tokens

for instance, (cell, pins) in cells.items():
    for pin, net in pins.items():
        connections.setdefault(root(net), []).append((instance, pin))
port_names = {}
for port in ports:
    port_names.setdefault(root(port), []).append(port)


# Cells that the walk passes
def is_scan_flop(cell):
    return cell.startswith(("SDFH", "SDFL"))


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def net_of(instance, pin):
    cell, pins = cells[instance]
    if pin not in pins:
        raise Stop(f"{instance} ({cell}) has no net on {pin}")
    return root(pins[pin])


# Next scan inputs or scan_out ports from a net, through buffers and inverters
def successors(net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in port_names.get(net, []):
            if port.startswith("scan_out[") and ports[port] == "output":
                found.append(("port", port, inversions))
        for instance, pin in connections.get(net, []):
            cell = cells[instance][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif is_repeater(cell) and pin == "A":
                queue.append((net_of(instance, "Y"), inversions + is_inverter(cell)))
    return found


# Port that drives a net through buffers, inverters and clock gates, with the inversions
DRIVES = (("ICG", "GCLK", "CLK"), ("BUF", "Y", "A"), ("HB", "Y", "A"), ("INV", "Y", "A"), ("CKINV", "Y", "A"))
driven_by = {}


def driving_port(net):
    path = []
    while True:
        if net in driven_by:
            port, inversions = driven_by[net]
            break
        inputs = [port for port in port_names.get(net, []) if ports[port] == "input"]
        if inputs:
            port, inversions = inputs[0], 0
            break
        driver = None
        for instance, pin in connections.get(net, []):
            cell = cells[instance][0]
            for prefix, output, source in DRIVES:
                if cell.startswith(prefix) and pin == output:
                    driver = (instance, source, is_inverter(cell))
        if driver is None or len(path) > 64:
            raise Stop(f"net {net} is driven by no port, buffer, inverter or clock gate")
        path.append((net, driver[2]))
        net = net_of(driver[0], driver[1])
    for net, inverts in reversed(path):
        inversions += inverts
        driven_by[net] = (port, inversions)
    return port, inversions


# Description
LINES = {
    "design": re.compile(r"design (\S+)$"),
    "netlist": re.compile(r"netlist (\S+) sha256 ([0-9a-f]{64})$"),
    "scan_enable": re.compile(r"scan_enable (\S+) (high|low)$"),
    "chains": re.compile(r"chains (\d+)$"),
    "chain": re.compile(r"chain (\d+) (\S+) (\S+) (\S+) (rise|fall) (\d+) ([01])$"),
    "cell": re.compile(r"cell (\d+) (\d+) ([01]) (\S+) (\S+)$"),
}
header = {}
chains = {}
current = None
with open(description_name) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind = line.split()[0]
        match = LINES[kind].match(line) if kind in LINES else None
        if match is None:
            fail_check(f"unparsed line {number} of {description_name}: {line[:80]}")
        fields = match.groups()
        if kind == "chain":
            index = int(fields[0])
            if index in chains:
                fail_check(f"line {number} of {description_name}: chain {index} twice")
            current = chains[index] = {
                "in": fields[1], "out": fields[2], "clock": fields[3], "edge": fields[4],
                "length": int(fields[5]), "parity": int(fields[6]), "cells": [],
            }
        elif kind == "cell":
            index, place = int(fields[0]), int(fields[1])
            if current is None or chains.get(index) is not current or place != len(current["cells"]):
                fail_check(f"line {number} of {description_name}: cell {index} {place} out of order")
            current["cells"].append((fields[4], fields[3], int(fields[2])))
        elif kind in header:
            fail_check(f"line {number} of {description_name}: second {kind} line")
        else:
            header[kind] = fields
for kind in ("design", "netlist", "scan_enable", "chains"):
    if kind not in header:
        fail_check(f"no {kind} line in {description_name}")


# Netlist and description
same = header["netlist"][1] == netlist_sum and header["design"][0] == design
item("netlist", same, f"{design}, {len(cells)} cells, sha256 {netlist_sum[:12]}"
     + ("" if same else f" against {header['design'][0]} {header['netlist'][1][:12]} in the description"))

scan_inputs = sorted((net for net in ports if net.startswith("scan_in[") and ports[net] == "input"),
                     key=lambda net: int(net[8:-1]))
count = int(header["chains"][0])
listed = sorted(chains)
item("chains", count == len(scan_inputs) and listed == list(range(count)),
     f"{count} chains described ({len(listed)} listed), {len(scan_inputs)} scan_in ports")


# Walk of each chain
walked = {}
enables = {}
for index in range(len(scan_inputs)):
    in_port = f"scan_in[{index}]"
    out_port = f"scan_out[{index}]"
    flops = []
    visited = set()
    fault = None
    clocks = set()
    net = root(in_port)
    parity = 0
    try:
        while fault is None:
            found = successors(net)
            if len(found) != 1:
                after = flops[-1][0] if flops else in_port
                fault = f"ends after {after}" if not found else f"forks after {after}"
                break
            kind, target, inversions = found[0]
            parity = (parity + inversions) % 2
            if kind == "port":
                if target != out_port:
                    fault = f"reaches {target}"
                break
            if target in visited:
                fault = f"loops at {target}"
                break
            visited.add(target)
            cell, pins = cells[target]
            clock, clock_inversions = driving_port(net_of(target, "CLK"))
            edge = "rise" if cell.startswith("SDFH") else "fall"
            if clock_inversions % 2:
                edge = "fall" if edge == "rise" else "rise"
            clocks.add((clock, edge))
            enable, enable_inversions = driving_port(net_of(target, "SE"))
            enables.setdefault((enable, "low" if enable_inversions % 2 else "high"), []).append(target)
            flops.append((target, cell, parity))
            parity = 1 - parity
            net = net_of(target, "QN")
    except Stop as error:
        fault = f"stops: {error}"
    walked[index] = {"in": in_port, "out": out_port, "flops": flops, "parity": parity,
                     "clocks": sorted(clocks), "fault": fault}

enable_text = ", ".join(f"{port} active {level} at {len(flops)} flops" for (port, level), flops in sorted(enables.items()))
described_enable = tuple(header["scan_enable"])
item("scan-enable", list(enables) == [described_enable],
     f"{enable_text or 'no flop'}" + ("" if list(enables) == [described_enable]
                                      else f", against {described_enable[0]} active {described_enable[1]} in the description"))


# Chains against the description, cell by cell
def differences(walk, described):
    wrong = [place for place, (cell, entry) in enumerate(zip(walk, described)) if cell != entry]
    faults = []
    if wrong:
        cell, entry = walk[wrong[0]], described[wrong[0]]
        faults.append(f"{len(wrong)} cells differ, position {wrong[0]} is {cell[0]} ({cell[1]}) parity {cell[2]} "
                      f"in the netlist, {entry[0]} ({entry[1]}) parity {entry[2]} in the description")
    if len(walk) > len(described):
        cell = walk[len(described)]
        faults.append(f"position {len(described)} is {cell[0]} ({cell[1]}) in the netlist, missing in the description")
    if len(described) > len(walk):
        entry = described[len(walk)]
        faults.append(f"position {len(walk)} is {entry[0]} in the description, missing in the netlist")
    return faults


total = 0
for index, walk in walked.items():
    name = f"chain-{index}"
    entry = chains.get(index)
    text = f"{walk['in']} to {walk['out']}"
    if walk["fault"]:
        item(name, False, f"{text} {walk['fault']}")
        continue
    if entry is None:
        item(name, False, f"{text} not described")
        continue
    clock_text = " and ".join(f"{clock} {edge}" for clock, edge in walk["clocks"])
    text += f" on {clock_text}, {len(walk['flops'])} cells, parity {walk['parity']}"
    faults = []
    if (entry["in"], entry["out"]) != (walk["in"], walk["out"]):
        faults.append(f"ports {entry['in']} and {entry['out']} in the description")
    if len(walk["clocks"]) != 1 or walk["clocks"][0] != (entry["clock"], entry["edge"]):
        faults.append(f"clock {entry['clock']} {entry['edge']} in the description")
    if entry["length"] != len(walk["flops"]):
        faults.append(f"length {entry['length']} in the description")
    if len(entry["cells"]) != entry["length"]:
        faults.append(f"{len(entry['cells'])} cells described under length {entry['length']}")
    if entry["parity"] != walk["parity"]:
        faults.append(f"parity {entry['parity']} in the description")
    faults += differences(walk["flops"], entry["cells"])
    item(name, not faults, text + (": " + ", ".join(faults) if faults else ""))
    total += len(walk["flops"])


# Every scan flop on a chain
chained = {flop[0] for walk in walked.values() for flop in walk["flops"]}
loose = sorted(instance for instance, (cell, pins) in cells.items() if is_scan_flop(cell) and instance not in chained)
item("coverage", not loose, f"{len(chained)} of {len(chained) + len(loose)} scan flops on a chain"
     + (f", {loose[0]} on none" if loose else ""))

finish(f"{len(walked)} chains of {total} cells walked from scan_in to scan_out as described in "
       f"{os.path.basename(description_name)}")
