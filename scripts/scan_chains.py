#!/usr/bin/env python3
# Trace the scan chains of a netlist written by OpenROAD, with partitions linked under their instances
import argparse
import re
import sys

FLOP = "sg13g2_sdfrbp_1"
CLOCK_GATE = "sg13g2_slgcp_1"
PARTITION = "tds_band"


def read_directions(paths):
    directions = {}
    widths = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                widths[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", line)
            if match and module:
                for pin in match.group(4).replace(" ", "").split(","):
                    directions[module][pin] = match.group(1)
                    if match.group(2) is not None:
                        high, low = int(match.group(2)), int(match.group(3))
                        widths[module][pin] = (high, low)
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            directions[module][f"{pin}[{bit}]"] = match.group(1)
    return directions, widths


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


class Netlist:
    def __init__(self, path, directions, widths):
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        self.read(path, widths)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers.setdefault(self.net_of(net), []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.net_of(port), []).append((None, port))

    def read(self, path, widths):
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
                    self.ports[name] = word
                else:
                    for bit in width:
                        self.ports[f"{name}[{bit}]"] = word
                position += 1
            elif word == "module":
                position += 2
            elif word == "assign":
                self.aliases[stream[position + 1]] = stream[position + 3]
                position += 5
            elif word.startswith("sg13g2_") or word.startswith("RM_") or word == PARTITION:
                cell, name = word, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        if stream[position + 3] == ")":
                            position += 4
                        elif stream[position + 3] == "{":
                            close = stream.index("}", position)
                            bits = [entry for entry in stream[position + 4:close] if entry != ","]
                            high, low = widths.get(cell, {}).get(pin, (len(bits) - 1, 0))
                            step = -1 if high >= low else 1
                            for bit, net in zip(range(high, low + step, step), bits):
                                pins[f"{pin}[{bit}]"] = net
                            position = close + 2
                        else:
                            pins[pin] = stream[position + 3]
                            position += 5
                    else:
                        position += 1
                self.instances[name] = (cell, pins)
                position += 1
            else:
                position += 1

    def net_of(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_chain_list(path):
    listed = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            print(f"FAIL unparsed line in {path}: {line.strip()}")
            return None
        listed.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return listed


class Tracer:
    def __init__(self, netlist, label, fail):
        self.netlist = netlist
        self.label = label
        self.fail = fail
        self.shorted = set()

    # Walk back through buffers and inverters to a flop, port or other cell
    def source(self, net):
        netlist = self.netlist
        parity = 0
        for _ in range(64):
            net = netlist.net_of(net)
            found = netlist.drivers.get(net, [])
            # A net with a tie cell beside its real driver is reported once and traced on.
            if len(found) > 1:
                names = ", ".join(f"{name} {pin} on {netlist.instances[name][1][pin]}" if name else f"port {pin}"
                                  for name, pin in found)
                if net not in self.shorted:
                    self.shorted.add(net)
                    self.fail(f"{self.label}net {net} has {len(found)} drivers ({names})")
                found = [entry for entry in found
                         if entry[0] is None or not netlist.instances[entry[0]][0].startswith("sg13g2_tie")]
                if len(found) != 1:
                    return None, f"net {net} with drivers {names}", net, parity
            if not found:
                return None, None, net, parity
            name, pin = found[0]
            if name is None:
                return None, pin, net, parity
            cell, pins = netlist.instances[name]
            if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                parity ^= cell.startswith("sg13g2_inv")
                net = pins["A"]
                continue
            return name, pin, net, parity
        return None, None, net, parity

    # clock of a pin as root port and polarity
    def clock_of(self, net):
        parity = 0
        for _ in range(16):
            driver, pin, net, step = self.source(net)
            parity ^= step
            if driver is None:
                return f"{'~' if parity else ''}{pin}" if pin else f"undriven net {net}"
            cell, pins = self.netlist.instances[driver]
            if cell != CLOCK_GATE:
                return f"{cell} {driver}"
            test_driver, test_pin, _, test_parity = self.source(pins["SCE"])
            if test_driver is not None or test_pin != "test_mode" or test_parity:
                return f"clock gate {driver} not opened by test_mode"
            net = pins["CLK"]
        return f"clock loop at {net}"

    def from_port(self, net, port):
        driver, pin, _, parity = self.source(net)
        return driver is None and pin == port and not parity

    # Trace each chain from its output back to its input. A chain that reaches a
    # partition's scan output goes on through that partition's own chain.
    def trace(self, chains, partition=None):
        netlist = self.netlist
        chain_of = {}
        results = []
        for chain in range(chains):
            scan_in = f"test_scan_in[{chain}]"
            scan_out = f"test_scan_out[{chain}]"
            order = []
            own = []
            clocks = set()
            net = scan_out
            parity = 0
            broken = None
            while True:
                driver, pin, net, step = self.source(net)
                parity ^= step
                if driver is None:
                    if pin != scan_in:
                        broken = f"reaches {pin or 'undriven net ' + net} instead of {scan_in}"
                    break
                cell, pins = netlist.instances[driver]
                inner = re.fullmatch(r"test_scan_out\[(\d+)\]", pin)
                if cell == PARTITION and inner and partition is not None:
                    index = int(inner.group(1))
                    inner_result = partition[index]
                    if inner_result["broken"]:
                        broken = f"reaches {driver} chain {index}, which is broken"
                        break
                    if (driver, index) in chain_of:
                        broken = f"reaches {driver} chain {index} a second time"
                        break
                    chain_of[(driver, index)] = chain
                    order.extend(f"{driver}/{name}" for name in reversed(inner_result["order"]))
                    parity ^= inner_result["parity"]
                    clocks.add(self.clock_of(pins.get("clk", "")))
                    net = pins.get(f"test_scan_in[{index}]", "")
                    continue
                if cell != FLOP or pin not in ("Q", "Q_N"):
                    broken = f"reaches {cell} {driver} pin {pin}"
                    break
                if driver in chain_of:
                    broken = f"reaches {driver} a second time"
                    break
                chain_of[driver] = chain
                parity ^= pin == "Q_N"
                order.append(driver)
                own.append(driver)
                clocks.add(self.clock_of(pins["CLK"]))
                net = pins.get("SCD", "")
            order.reverse()
            own.reverse()
            if broken:
                self.fail(f"{self.label}chain {chain} {broken} after {len(order)} flops from {scan_out}")
            clocks = sorted(clocks)
            if order and len(clocks) != 1:
                self.fail(f"{self.label}chain {chain} mixes clocks: {', '.join(clocks)}")
            if not broken and own and "sync_stage1" in own[-1] and order[-1] == own[-1]:
                self.fail(f"{self.label}chain {chain} ends on synchronizer first stage {order[-1]}")
            print(f"{self.label}chain {chain}: {'broken after ' if broken else ''}{len(order)} flops, "
                  f"{'inverting' if parity else 'non-inverting'}, clock {', '.join(clocks)}")
            results.append({"order": order, "own": own, "parity": int(parity), "broken": broken})

        # coverage and scan enable
        flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell == FLOP)
        unchained = [name for name in flops if name not in chain_of]
        if unchained:
            self.fail(f"{self.label}{len(unchained)} scan flops on no chain, first {unchained[0]}")
        for name in flops:
            if not self.from_port(netlist.instances[name][1].get("SCE", ""), "test_scan_enable"):
                self.fail(f"{self.label}scan enable of {name} does not come from test_scan_enable")
                break
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if cell != PARTITION:
                continue
            for port in ("test_scan_enable", "test_mode"):
                if not self.from_port(pins.get(port, ""), port):
                    self.fail(f"{self.label}{name} pin {port} does not come from the port {port}")
            for index in range(len(partition or [])):
                if (name, index) not in chain_of:
                    self.fail(f"{self.label}{name} chain {index} is on no chain of the block")
        print(f"{self.label}{len(flops)} scan flops, {sum(1 for key in chain_of if isinstance(key, str))} on chains")
        return results


def compare(label, chain, order, listed, fail):
    if listed is None:
        fail(f"{label}chain {chain} is not in the chain list")
        return
    if order == listed:
        print(f"{label}chain {chain}: {len(order)} flops in the order of the chain list")
        return
    position = next((index for index, (traced, entry) in enumerate(zip(order, listed)) if traced != entry),
                    min(len(order), len(listed)))
    traced = order[position] if position < len(order) else "the end"
    entry = listed[position] if position < len(listed) else "the end"
    fail(f"{label}chain {chain} traces {len(order)} flops and the chain list has {len(listed)}, "
         f"first difference at position {position}: {traced} against {entry}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--chain-list", help="scan_chains.txt of the netlist's scan stage")
    parser.add_argument("--partition", help="netlist of tds_band, linked under every instance of it")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--partition-chain-list", help="scan_chains.txt of the partition's scan stage")
    parser.add_argument("--lengths", help="file for the traced lengths, one chain per line")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a copy of the netlist with one flop of CHAIN scanning its own Q")
    parser.add_argument("--output", help="netlist copy for --break-chain")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    model_paths = list(arguments.models)
    if arguments.partition:
        model_paths.append(arguments.partition)
    directions, widths = read_directions(model_paths)

    # partition first, then the netlist that instantiates it
    partition = None
    if arguments.partition:
        inner = Netlist(arguments.partition, directions, widths)
        partition = Tracer(inner, f"{PARTITION} ", fail).trace(arguments.partition_chains)
        if arguments.partition_chain_list:
            listed = read_chain_list(arguments.partition_chain_list)
            if listed is None:
                fail(f"the chain list {arguments.partition_chain_list} cannot be read")
            else:
                for chain, result in enumerate(partition):
                    if not result["broken"]:
                        compare(f"{PARTITION} ", chain, result["order"], listed.get(chain), fail)

    netlist = Netlist(arguments.netlist, directions, widths)
    results = Tracer(netlist, "", fail).trace(arguments.chains, partition)

    if arguments.chain_list:
        listed = read_chain_list(arguments.chain_list)
        inner_listed = read_chain_list(arguments.partition_chain_list) if arguments.partition_chain_list else {}
        if listed is None or inner_listed is None:
            fail(f"the chain list {arguments.chain_list} cannot be read")
        else:
            for chain, result in enumerate(results):
                if result["broken"]:
                    continue
                # An entry INSTANCE/test_scan_out[i] stands for that partition's chain i.
                expanded = None
                if chain in listed:
                    expanded = []
                    for entry in listed[chain]:
                        match = re.fullmatch(r"(\S+)/test_scan_out\[(\d+)\]", entry)
                        if match and partition is not None:
                            inner_chain = inner_listed.get(int(match.group(2)))
                            if inner_chain is None:
                                fail(f"chain {chain}: {entry} needs the partition's chain list")
                                inner_chain = []
                            expanded.extend(f"{match.group(1)}/{name}" for name in inner_chain)
                        else:
                            expanded.append(entry)
                compare("", chain, result["order"], expanded, fail)

    if arguments.lengths:
        with open(arguments.lengths, "w") as out:
            for result in results:
                out.write(f"{-1 if result['broken'] else len(result['order'])} {result['parity']}\n")

    # One flop's scan input is moved onto its own Q net, so the chain loops there.
    if arguments.break_chain is not None:
        result = results[arguments.break_chain]
        if result["broken"] or len(result["own"]) < 3:
            print(f"FAIL chain {arguments.break_chain} has no intact run of own flops to break on purpose")
            return 2
        victim = result["own"][len(result["own"]) // 2]
        q_net = netlist.instances[victim][1]["Q"]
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
