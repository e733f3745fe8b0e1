#!/usr/bin/env python3
# Trace the scan chains of a flat netlist written by OpenROAD
import argparse
import re
import sys

FLOP = "sg13g2_sdfrbp_1"
CLOCK_GATE = "sg13g2_slgcp_1"


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
            if match and module:
                for pin in match.group(2).replace(" ", "").split(","):
                    directions[module][pin] = match.group(1)
    return directions


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD]\w+|\d+)|(\S)", text):
        if match.group(1):
            yield match.group(1)
        elif match.group(2):
            yield match.group(2)
        elif match.group(3):
            yield match.group(3)
        else:
            yield match.group(4)


def read_netlist(path):
    instances = {}
    aliases = {}
    ports = {}
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream):
        word = stream[position]
        if word in ("input", "output"):
            position += 1
            width = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                width = range(min(high, low), max(high, low) + 1)
                position += 5
            name = stream[position]
            if width is None:
                ports[name] = word
            else:
                for bit in width:
                    ports[f"{name}[{bit}]"] = word
            position += 1
        elif word == "assign":
            aliases[stream[position + 1]] = stream[position + 3]
            position += 5
        elif word.startswith("sg13g2_") or word.startswith("RM_"):
            cell, name = word, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    if stream[position + 3] == ")":
                        position += 4
                    elif stream[position + 3] == "{":
                        position = stream.index("}", position) + 2
                    else:
                        pins[pin] = stream[position + 3]
                        position += 5
                else:
                    position += 1
            instances[name] = (cell, pins)
            position += 1
        else:
            position += 1
    return instances, aliases, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--lengths", help="file for the traced lengths, one chain per line")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a copy of the netlist with one flop of CHAIN scanning its own Q")
    parser.add_argument("--output", help="netlist copy for --break-chain")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    instances, aliases, ports = read_netlist(arguments.netlist)

    def net_of(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                drivers.setdefault(net_of(net), []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(net_of(port), []).append((None, port))

    failures = []
    shorted = set()

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Walk back through buffers and inverters to a flop, port or other cell
    def source(net):
        parity = 0
        for _ in range(64):
            net = net_of(net)
            found = drivers.get(net, [])
            # A net with a tie cell beside its real driver is reported once and traced on.
            if len(found) > 1:
                names = ", ".join(f"{name} {pin} on {instances[name][1][pin]}" if name else f"port {pin}"
                                  for name, pin in found)
                if net not in shorted:
                    shorted.add(net)
                    fail(f"net {net} has {len(found)} drivers ({names})")
                found = [entry for entry in found
                         if entry[0] is None or not instances[entry[0]][0].startswith("sg13g2_tie")]
                if len(found) != 1:
                    return None, f"net {net} with drivers {names}", net, parity
            if not found:
                return None, None, net, parity
            name, pin = found[0]
            if name is None:
                return None, pin, net, parity
            cell, pins = instances[name]
            if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                parity ^= cell.startswith("sg13g2_inv")
                net = pins["A"]
                continue
            return name, pin, net, parity
        return None, None, net, parity

    flops = sorted(name for name, (cell, _) in instances.items() if cell == FLOP)

    # clock of every flop as root port and polarity
    def clock_of(name):
        net = instances[name][1]["CLK"]
        parity = 0
        for _ in range(16):
            driver, pin, net, step = source(net)
            parity ^= step
            if driver is None:
                return f"{'~' if parity else ''}{pin}" if pin else f"undriven net {net}"
            cell, pins = instances[driver]
            if cell != CLOCK_GATE:
                return f"{cell} {driver}"
            test_driver, test_pin, _, test_parity = source(pins["SCE"])
            if test_driver is not None or test_pin != "test_mode" or test_parity:
                return f"clock gate {driver} not opened by test_mode"
            net = pins["CLK"]
        return f"clock loop at {net}"

    # trace each chain from its output back to its input
    chain_of = {}
    lengths = []
    orders = []
    for chain in range(arguments.chains):
        scan_in = f"test_scan_in[{chain}]"
        scan_out = f"test_scan_out[{chain}]"
        order = []
        net = scan_out
        parity = 0
        broken = None
        while True:
            driver, pin, net, step = source(net)
            parity ^= step
            if driver is None:
                if pin != scan_in:
                    broken = f"reaches {pin or 'undriven net ' + net} instead of {scan_in}"
                break
            cell = instances[driver][0]
            if cell != FLOP or pin not in ("Q", "Q_N"):
                broken = f"reaches {cell} {driver} pin {pin}"
                break
            if driver in chain_of:
                broken = f"reaches {driver} a second time"
                break
            chain_of[driver] = chain
            parity ^= pin == "Q_N"
            order.append(driver)
            net = instances[driver][1].get("SCD", "")
        order.reverse()
        if broken:
            fail(f"chain {chain} {broken} after {len(order)} flops from {scan_out}")
            lengths.append((-1, parity))
        else:
            lengths.append((len(order), parity))
        orders.append(order)

        clocks = sorted({clock_of(name) for name in order})
        if order and len(clocks) != 1:
            fail(f"chain {chain} mixes clocks: {', '.join(clocks)}")
        if not broken and order and "sync_stage1" in order[-1]:
            fail(f"chain {chain} ends on synchronizer first stage {order[-1]}")
        print(f"chain {chain}: {'broken after ' if broken else ''}{len(order)} flops, "
              f"{'inverting' if parity else 'non-inverting'}, clock {', '.join(clocks)}")

    # coverage and scan enable
    unchained = [name for name in flops if name not in chain_of]
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    for name in flops:
        driver, pin, _, parity = source(instances[name][1].get("SCE", ""))
        if driver is not None or pin != "test_scan_enable" or parity:
            fail(f"scan enable of {name} does not come from test_scan_enable")
            break
    print(f"{len(flops)} scan flops, {len(chain_of)} on chains")

    if arguments.lengths:
        with open(arguments.lengths, "w") as out:
            for length, parity in lengths:
                out.write(f"{length} {int(parity)}\n")

    # One flop's scan input is moved onto its own Q net, so the chain loops there.
    if arguments.break_chain is not None:
        order = orders[arguments.break_chain]
        if lengths[arguments.break_chain][0] < 3:
            print(f"FAIL chain {arguments.break_chain} is not intact, so it cannot be broken on purpose")
            return 2
        victim = order[len(order) // 2]
        q_net = instances[victim][1]["Q"]
        text = open(arguments.netlist).read()
        head = re.compile(r"\\" + re.escape(victim) + r"\s+\(")
        match = head.search(text)
        if not match:
            print(f"FAIL could not find {victim} in the netlist")
            return 2
        close = text.index(";", match.end())
        block = text[match.end():close]
        raw_q = re.search(r"\.Q\(([^()]*)\)", block).group(1)
        block, count = re.subn(r"\.SCD\([^()]*\)", lambda _: f".SCD({raw_q})", block)
        if count != 1:
            print(f"FAIL could not break the chain at {victim}")
            return 2
        text = text[:match.end()] + block + text[close:]
        text = f"// Generated by scan_chains.py: SCD of {victim} tied to its own Q\n" + text
        open(arguments.output, "w").write(text)
        print(f"chain {arguments.break_chain} broken at {victim}: SCD tied to its own Q ({q_net})")
        return 0

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
