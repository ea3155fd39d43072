#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["aclk"]


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive", "endspecify", "endtable"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(statement[:8])}")


def output_pins(model_files):
    """Output pins of every cell and macro model, ANSI or not."""
    outputs = {}
    for path in model_files:
        module = None
        for statement in statements(path):
            if not statement:
                continue
            if statement[0] == "module":
                module = statement[1]
                outputs.setdefault(module, set())
                header = statement[2:]
                for index, token in enumerate(header):
                    if token == "output":
                        names = [t for t in header[index + 1:] if re.match(r"[A-Za-z_]", t)]
                        for name in names:
                            if name in ("input", "output", "inout"):
                                break
                            if name not in ("reg", "wire", "logic"):
                                outputs[module].add(name)
            elif statement[0] == "output" and module:
                outputs[module].update(t for t in statement[1:] if re.match(r"[A-Za-z_]", t) and t not in ("reg", "wire"))
            elif statement[0] in ("endmodule", "endprimitive"):
                module = None
    return outputs


def net_name(parts):
    """A connection as written: an identifier, a bit of a bus, or a constant."""
    if not parts:
        return None
    name = parts[0][1:] if parts[0].startswith("\\") else parts[0]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{name}[{parts[2]}]"
    if len(parts) == 1:
        return name
    raise NetlistError(f"unparsed connection: {' '.join(parts)}")


class Netlist:
    def __init__(self, path, top):
        self.instances = {}        # name -> (cell, {pin: net})
        self.ports = {}            # bit name -> direction
        self.alias = {}
        found = False
        inside = False
        for statement in statements(path):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                inside = statement[1] == top
                found = found or inside
            elif not inside:
                continue
            elif keyword == "endmodule":
                inside = False
            elif keyword in ("input", "output", "inout"):
                self.declare(keyword, statement[1:])
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                equal = statement.index("=")
                self.join(net_name(statement[1:equal]), net_name(statement[equal + 1:]))
            else:
                self.instance(statement)
        if not found:
            raise NetlistError(f"{path} has no module {top}")

    def declare(self, direction, rest):
        if rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            for name in rest[5:]:
                if name == ",":
                    continue
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        else:
            for name in rest:
                if name != ",":
                    self.ports[name[1:] if name.startswith("\\") else name] = direction

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        name = name[1:] if name.startswith("\\") else name
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"unparsed pin of {name}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            connection = body[index + 3:close]
            if connection and connection[0] == "{":
                # A bus written as a concatenation, most significant bit first
                bits = [[]]
                for token in connection[1:-1]:
                    if token == ",":
                        bits.append([])
                    else:
                        bits[-1].append(token)
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
            else:
                pins[pin] = net_name(connection)
            index = close + 1
        self.instances[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def passes_through(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def inverts(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def trace(netlist, outputs):
    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        cell_outputs = outputs.get(cell)
        if cell_outputs is None:
            raise NetlistError(f"no model for cell {cell} of {name}")
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.find(net)
            if pin.split("[")[0] in cell_outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    port_nets = {}
    for port, direction in netlist.ports.items():
        port_nets.setdefault(netlist.find(port), []).append((port, direction))

    def targets(net, inversions):
        found = []
        for port, direction in port_nets.get(net, []):
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif passes_through(cell):
                for out_pin in outputs[cell]:
                    if pins.get(out_pin):
                        found.extend(targets(netlist.find(pins[out_pin]), inversions + inverts(cell)))
        return found

    def clock_root(net):
        for _ in range(64):
            for port, direction in port_nets.get(net, []):
                if direction == "input":
                    return port
            if net not in drivers:
                return None
            name, _pin = drivers[net]
            cell, pins = netlist.instances[name]
            if cell.startswith("ICG"):
                net = netlist.find(pins["CLK"])
            elif passes_through(cell):
                net = netlist.find(pins["A"])
            else:
                return None
        return None

    flops = {name for name, (cell, _pins) in netlist.instances.items() if cell.startswith("SDFH")}
    seen = set()
    chains = []
    problems = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            problems.append(f"no port {port}")
            continue
        net = netlist.find(port)
        length = inversions = 0
        clocks = []
        end = None
        while end is None:
            found = targets(net, inversions)
            if len(found) != 1:
                end = f"{'forks' if found else 'breaks'} after {length} flops"
                break
            kind, target, inversions = found[0]
            if kind == "port":
                end = target
                break
            if target in seen:
                end = f"meets {target} a second time"
                break
            seen.add(target)
            length += 1
            inversions += 1
            pins = netlist.instances[target][1]
            root = clock_root(netlist.find(pins["CLK"]))
            if root not in clocks:
                clocks.append(root)
            if not pins.get("QN"):
                end = f"breaks at {target}, whose QN is unconnected"
                break
            net = netlist.find(pins["QN"])
        chains.append((chain, clocks, length, inversions))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} from {port} {end}")
        elif clocks != [CHAIN_CLOCKS[chain]]:
            problems.append(f"chain {chain} is clocked by {', '.join(map(str, clocks))}, expected {CHAIN_CLOCKS[chain]}")
    left = flops - seen
    if left:
        problems.append(f"{len(left)} of {len(flops)} scan flops are in no chain, such as {sorted(left)[0]}")
    if not flops:
        problems.append("no scan flops (SDFH) in the netlist")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="cell and macro models, for pin directions")
    parser.add_argument("--top", default="hampi_cpd")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        chains, problems = trace(netlist, output_pins(arguments.models))
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1
    for chain, clocks, length, inversions in chains:
        print(f"chain {chain} {'/'.join(map(str, clocks)) or '-'} {length} {inversions}")
    for problem in problems:
        print(f"scan_chains: FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
