#!/usr/bin/env python3

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            declarations = re.finditer(r"\boutput\b(.*?)(?=[;)]|\b(?:input|inout|output)\b)", match.group(2), re.S)
            for declaration in declarations:
                body = re.sub(r"\[[^\]]*\]|\b(?:logic|wire|reg)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


def parse(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    tokens = TOKEN.findall(text)
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and tokens[index + 1].lstrip("\\") == top:
            start = index
            break
    if start is None:
        fail(f"no module {top} in {path}")

    instances = {}
    aliases = {}
    position = tokens.index(";", start) + 1

    def net(at):
        token = tokens[at]
        if token == "{":
            depth = 0
            while True:
                depth += {"{": 1, "}": -1}.get(tokens[at], 0)
                at += 1
                if depth == 0:
                    return None, at
        if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return f"{token}[{tokens[at + 2]}]", at + 4
        return token, at + 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
        elif keyword == "assign":
            left, position = net(position + 1)
            right, position = net(position + 1)
            aliases[left] = right
            position = tokens.index(";", position) + 1
        else:
            cell = keyword
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                pins[pin], position = net(position)
                position += 1
            position += 2
            instances[name] = (cell, pins)
    return instances, aliases


def main():
    netlist, top, chains, output = sys.argv[1:5]
    chains = int(chains)
    instances, aliases = parse(netlist, top)
    outputs = output_pins(sys.argv[5:])

    drivers = {}
    unknown = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin in outputs[cell] & pins.keys():
            drivers[pins[pin]] = (name, pin)
    if unknown:
        fail(f"no model for {', '.join(sorted(unknown)[:5])}")

    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    owner = {}
    table = []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        latches = 0
        while True:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net or "")
            if match:
                if int(match.group(1)) != chain:
                    fail(f"scan_out[{chain}] leads back to {net}")
                break
            if net in drivers:
                name, pin = drivers[net]
                cell, pins = instances[name]
            elif net in aliases:
                net = aliases[net]
                continue
            else:
                fail(f"chain {chain} is open at net {net} ({length} flops traced back from scan_out)")
            # In shift mode QN is the complement of SI, so each flop is a cycle and an
            # inversion. The lockup latch is open while hclk is low and passes the hclk
            # flop's bit on within the same cycle, so it adds neither.
            if cell.startswith("SDFH") and pin == "QN":
                if name in owner:
                    fail(f"chain {chain} runs into {name}, already in chain {owner[name]}")
                owner[name] = chain
                length += 1
                inversions += 1
                net = pins.get("SI")
            elif cell.startswith("DLL") and pin == "Q":
                latches += 1
                net = pins.get("D")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif cell.startswith("INV"):
                inversions += 1
                net = pins.get("A")
            else:
                fail(f"chain {chain} runs into {name} ({cell}) at pin {pin}")
        if length == 0:
            fail(f"chain {chain} has no flops")
        table.append((chain, length, inversions % 2, latches))

    with open(output, "w") as channel:
        channel.write("task automatic load_chains;\n")
        for chain, length, inverts, latches in table:
            channel.write(f"  chain_length[{chain}] = {length};\n")
            channel.write(f"  chain_inverts[{chain}] = {inverts};\n")
        channel.write("endtask\n")
        channel.write(f"localparam int LONGEST = {max(row[1] for row in table)};\n")

    for chain, length, inverts, latches in table:
        print(f"chain {chain:2d}: {length} flops, {latches} lockup latches, "
              f"{'inverts' if inverts else 'does not invert'}")
    outside = sorted(flops - owner.keys())
    if outside:
        fail(f"{len(outside)} of {len(flops)} scan flops are on no chain, first {outside[0]}")
    print(f"scan flops {len(flops)}, all on chains")


if __name__ == "__main__":
    main()
