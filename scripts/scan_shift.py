#!/usr/bin/env python3
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


# Spare flops wait, tied, for a metal-only change and join no chain. They are
# set apart by their name alone.
def is_spare(name):
    return name.startswith("spare_")


# NETLIST
# Every instance is kept with its pin connections. Assigns are aliases, each
# joined to the net it copies.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    alias = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            alias[net_name(left)] = net_name(right)
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net}
        instances[net_name(name)] = (cell, pins)
    return instances, alias


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def build_sinks(instances, alias):
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks.setdefault(resolve(net, alias), []).append((name, pin))
    ports = {}
    for left in alias:
        if left.startswith("scan_out["):
            ports.setdefault(resolve(left, alias), []).append(left)
    return sinks, ports


# TRACE
# A chain runs from scan_in[k] through buffers and inverters to one scan input
# at a time, and ends on scan_out[k].
def trace(instances, alias):
    sinks, ports = build_sinks(instances, alias)
    chains = []
    for k in range(CHAINS):
        net = resolve("scan_in[%d]" % k, alias)
        chain, flips, visited = [], 0, set()
        while True:
            found, frontier = [], [(net, flips)]
            while frontier:
                current, parity = frontier.pop()
                for port in ports.get(current, []) + ([current] if current.startswith("scan_out[") else []):
                    found.append(("port", port, parity))
                for name, pin in sinks.get(current, []):
                    cell, pins = instances[name]
                    if is_scan_flop(pins) and pin == "SCD":
                        found.append(("flop", name, parity))
                    elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                        output = pins.get("X", pins.get("Y"))
                        if output:
                            frontier.append((resolve(output, alias), parity ^ is_inverter(cell)))
            if len(found) != 1:
                return chains, "chain %d forks or breaks after %d flops (%d scan inputs follow)" % (
                    k, len(chain), len(found))
            kind, name, flips = found[0]
            if kind == "port":
                if name != "scan_out[%d]" % k:
                    return chains, "chain %d ends on %s" % (k, name)
                break
            if name in visited:
                return chains, "chain %d loops at %s" % (k, name)
            visited.add(name)
            chain.append(name)
            net = resolve(instances[name][1]["Q"], alias)
        chains.append((chain, flips))
    return chains, None


# FLOW REPORT
# Either the scan stage's table or the global placement's list of chains.
def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 9 and fields[0] == "chain" and fields[1].isdigit():
                lengths[int(fields[1])] = (int(fields[3]), net_name(fields[6]), net_name(fields[8]))
            elif len(fields) >= 6 and fields[0].isdigit() and fields[2].isdigit():
                lengths[int(fields[0])] = (int(fields[2]), net_name(fields[4]), net_name(fields[5]))
    return lengths


def unescape(name):
    return name.replace("\\", "")


def command_trace(netlist, report, lengths_file):
    instances, alias = read_netlist(netlist)
    expected = read_report(report)
    problems = []
    if sorted(expected) != list(range(CHAINS)):
        problems.append("the report %s lists chains %s, not 0 to %d" % (report, sorted(expected), CHAINS - 1))
    chains, error = trace(instances, alias)
    if error:
        problems.append(error)
    flops = sum(1 for name, (cell, pins) in instances.items() if is_scan_flop(pins) and not is_spare(name))
    spares = sum(1 for name, (cell, pins) in instances.items() if is_scan_flop(pins) and is_spare(name))
    print("%-5s %8s %8s %5s  %s" % ("chain", "report", "traced", "flips", "first / last flop"))
    for k in range(CHAINS):
        length = expected.get(k, (0, "", ""))
        traced = chains[k] if k < len(chains) else ([], 0)
        chain, flips = traced
        print("%-5d %8d %8s %5s  %s / %s" % (k, length[0], len(chain) if k < len(chains) else "-",
                                              flips if k < len(chains) else "-",
                                              chain[0] if chain else "-", chain[-1] if chain else "-"))
        if k >= len(chains):
            continue
        if length[0] and len(chain) != length[0]:
            problems.append("chain %d has %d flops in the netlist and %d in the report" % (k, len(chain), length[0]))
        if flips:
            problems.append("chain %d inverts the pattern" % k)
        if length[0] and chain and (unescape(length[1]) != chain[0] or unescape(length[2]) != chain[-1]):
            problems.append("chain %d runs from %s to %s, the report says %s to %s" % (
                k, chain[0], chain[-1], unescape(length[1]), unescape(length[2])))
    in_chains = sum(len(chain) for chain, flips in chains)
    print("scan flops %d, in chains %d, spare flops set apart %d" % (flops, in_chains, spares))
    if not error and in_chains != flops:
        problems.append("%d scan flops are in no chain" % (flops - in_chains))

    # The simulation takes the report's lengths, so that a fault in the
    # netlist shows as a wrong delay rather than a changed expectation.
    with open(lengths_file, "w") as handle:
        for k in range(CHAINS):
            handle.write("+length%d=%d\n" % (k, expected.get(k, (0,))[0]))
    for problem in problems:
        print("MISS: " + problem)
    return 1 if problems else 0


# PLANTED FAULT
# Two flops of chain 2, ten places apart, trade scan inputs. The chain then
# skips ten flops, which close into a loop of their own.
def command_plant(netlist, output):
    instances, alias = read_netlist(netlist)
    chains, error = trace(instances, alias)
    if error or len(chains) < 3 or len(chains[2][0]) < 40:
        print("cannot plant: %s" % (error or "chain 2 is too short"))
        return 1
    first, second = chains[2][0][20], chains[2][0][30]
    with open(netlist) as handle:
        text = handle.read()
    spans = {}
    for name in (first, second):
        match = re.search(r"(?<![\w$\\])" + re.escape("\\" + name if re.search(r"[^\w$]", name) else name) +
                          r"\s*\(", text)
        end = text.index(";", match.start())
        scd = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.start(), end)
        spans[name] = (scd.start(1), scd.end(1), scd.group(1))
    (start1, end1, net1), (start2, end2, net2) = spans[first], spans[second]
    if start1 > start2:
        (start1, end1, net1), (start2, end2, net2) = (start2, end2, net2), (start1, end1, net1)
    text = text[:start1] + net2 + text[end1:start2] + net1 + text[end2:]
    with open(output, "w") as handle:
        handle.write(text)
    print("swapped the scan inputs of %s and %s (chain 2, places 20 and 30)" % (first, second))
    return 0


# A flop in the middle of chain 3 is left out of it: the next flop takes its
# scan input from the flop before, and the flop left out shifts from a
# constant. It keeps its own name, so the spares' exception cannot cover it.
def command_plant_unchained(netlist, output):
    instances, alias = read_netlist(netlist)
    chains, error = trace(instances, alias)
    if error or len(chains) < 4 or len(chains[3][0]) < 40:
        print("cannot plant: %s" % (error or "chain 3 is too short"))
        return 1
    before, dropped, after = chains[3][0][19:22]
    with open(netlist) as handle:
        text = handle.read()
    scd = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    spans = {}
    for name in (dropped, after):
        match = re.search(r"(?<![\w$\\])" + re.escape("\\" + name if re.search(r"[^\w$]", name) else name) +
                          r"\s*\(", text)
        end = text.index(";", match.start())
        found = scd.search(text, match.start(), end)
        spans[name] = (found.start(1), found.end(1), found.group(1))
    dropped_start, dropped_end, dropped_net = spans[dropped]
    after_start, after_end, after_net = spans[after]
    edits = sorted([(dropped_start, dropped_end, "1'b0"), (after_start, after_end, dropped_net)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print("left %s out of chain 3 (place 20): %s now follows %s" % (dropped, after, before))
    return 0


# The gate that holds fe_tx_en low in scan mode sees scan_mode at its
# functional level instead, so shift data reaches the port.
def command_plant_hold(netlist, output):
    instances, alias = read_netlist(netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[resolve(net, alias)] = name
    sinks, ports = build_sinks(instances, alias)
    level = {resolve("scan_mode", alias): 0}
    frontier = list(level)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                follower = resolve(pins.get("X", pins.get("Y")), alias)
                if follower not in level:
                    level[follower] = level[net] ^ is_inverter(cell)
                    frontier.append(follower)
    net = resolve("fe_tx_en", alias)
    while net in drivers and is_buffer(instances[drivers[net]][0]):
        net = resolve(instances[drivers[net]][1]["A"], alias)
    gate = drivers.get(net)
    if gate is None:
        print("cannot plant: fe_tx_en has no driving gate")
        return 1
    tied = [pin for pin, connected in instances[gate][1].items()
            if pin not in OUTPUT_PINS and resolve(connected, alias) in level]
    if not tied:
        print("cannot plant: the gate %s of fe_tx_en does not read scan_mode" % gate)
        return 1
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"(?<![\w$\\])" + re.escape("\\" + gate if re.search(r"[^\w$]", gate) else gate) +
                      r"\s*\(", text)
    end = text.index(";", match.start())
    statement = text[match.start():end]
    for pin in tied:
        constant = "1'b1" if level[resolve(instances[gate][1][pin], alias)] else "1'b0"
        statement = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, constant), statement)
    text = text[:match.start()] + statement + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print("tied %s of %s (%s), the scan_mode gate of fe_tx_en, to its functional level" % (
        ", ".join(tied), gate, instances[gate][0]))
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        sys.exit(command_trace(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "plant":
        sys.exit(command_plant(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "plant-unchained":
        sys.exit(command_plant_unchained(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "plant-hold":
        sys.exit(command_plant_hold(*sys.argv[2:]))
    print("usage: scan_shift.py trace NETLIST REPORT LENGTHS | plant NETLIST OUTPUT | plant-hold NETLIST OUTPUT")
    sys.exit(2)
