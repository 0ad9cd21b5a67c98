#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_out back to scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STEP_LIMIT = 1_000_000


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.drivers = {}


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, punct = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif plain is not None:
            tokens.append(("id", plain))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("punct", punct))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found {token[1]!r} "
                               f"at token {self.position}")
        self.position += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        if self.peek() != ("punct", "["):
            return None
        self.take()
        high = int(self.take("num"))
        self.take("punct", ":")
        low = int(self.take("num"))
        self.take("punct", "]")
        return (high, low)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if (kind, value) == ("punct", "{"):
            self.take()
            bits = self.expression(module)
            while self.peek() == ("punct", ","):
                self.take()
                bits += self.expression(module)
            self.take("punct", "}")
            return bits
        if kind == "const":
            self.take()
            width, digits = re.match(r"(\d+)'[sS]?[bB]([01xXzZ_]+)$", value).groups() \
                if re.match(r"\d+'[sS]?[bB]", value) else (None, None)
            if digits is None:
                raise NetlistError(f"{self.path}: constant {value} is not binary")
            digits = digits.replace("_", "").rjust(int(width), "0")
            return [f"'{digit}" for digit in digits]
        name = self.take("id")
        bit_range = None
        if self.peek() == ("punct", "["):
            self.take()
            high = int(self.take("num"))
            low = high
            if self.peek() == ("punct", ":"):
                self.take()
                low = int(self.take("num"))
            self.take("punct", "]")
            bit_range = (high, low)
        elif name in module.ranges and module.ranges[name] is not None:
            bit_range = module.ranges[name]
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()), path)
        while parser.peek()[0] != "end":
            keyword = parser.take()
            if keyword != "module":
                raise NetlistError(f"{path}: unexpected {keyword!r} outside a module")
            module = Module(parser.take("id"))
            parser.skip_to(";")
            parse_body(parser, module)
            modules[module.name] = module
    return modules


def parse_body(parser, module):
    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "inout", "wire"):
            bit_range = parser.range()
            while True:
                name = parser.take("id")
                module.ranges[name] = bit_range
                if keyword != "wire":
                    module.directions[name] = keyword
                if parser.take("punct") == ";":
                    break
        elif keyword == "assign":
            left = parser.expression(module)
            parser.take("punct", "=")
            right = parser.expression(module)
            parser.take("punct", ";")
            if len(left) != len(right):
                raise NetlistError(f"{parser.path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases[target] = source
        else:
            master = keyword
            if parser.peek() == ("punct", "#"):
                raise NetlistError(f"{parser.path}: parameters on {master} are not read")
            name = parser.take("id")
            parser.take("punct", "(")
            pins = {}
            while parser.peek() != ("punct", ")"):
                parser.take("punct", ".")
                pin = parser.take("id")
                parser.take("punct", "(")
                pins[pin] = parser.expression(module) if parser.peek() != ("punct", ")") else []
                parser.take("punct", ")")
                if parser.peek() == ("punct", ","):
                    parser.take()
            parser.take("punct", ")")
            parser.take("punct", ";")
            module.instances.append((master, name, pins))


def index_drivers(modules):
    for module in modules.values():
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                    width = len(bits)
                    pin_range = child.ranges.get(pin)
                    pin_bits = [pin] if pin_range is None else \
                        [f"{pin}[{index}]" for index in bit_indices(pin_range)]
                    if len(pin_bits) != width:
                        raise NetlistError(f"{module.name}/{name}: {pin} has {width} bits connected "
                                           f"of {len(pin_bits)}")
                    for net, pin_bit in zip(bits, pin_bits):
                        module.drivers.setdefault(net, []).append((master, name, pin_bit, pins))
                elif pin in CELL_OUTPUTS:
                    for net in bits:
                        module.drivers.setdefault(net, []).append((master, name, pin, pins))


def bit_indices(bit_range):
    high, low = bit_range
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def pin_net(module, master, name, pins, pin_bit, modules):
    """The net on one bit of an instance pin."""
    match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
    pin, bit = (match.group(1), int(match.group(2))) if match else (pin_bit, None)
    bits = pins.get(pin)
    if not bits:
        raise NetlistError(f"{module.name}/{name}: pin {pin} is not connected")
    if bit is None:
        return bits[0]
    pin_range = modules[master].ranges[pin]
    return bits[list(bit_indices(pin_range)).index(bit)]


def resolve(module, net):
    seen = 0
    while net in module.aliases:
        net = module.aliases[net]
        seen += 1
        if seen > 1000:
            raise NetlistError(f"{module.name}: assign loop at {net}")
    return net


def reaches_port(module, net, port):
    """True when net is the port or a buffer tree of it."""
    for _ in range(64):
        net = resolve(module, net)
        if net == port:
            return True
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1 or not drivers[0][0].startswith(("BUF", "HB")):
            return False
        master, name, pin, pins = drivers[0]
        net = pins["A"][0]
    return False


def trace(modules, module_name, out_bit, memo):
    """Flops from the input to out_bit, the inversions on the way and the input bit reached."""
    key = (module_name, out_bit)
    if key in memo:
        return memo[key]
    module = modules[module_name]
    flops = []
    inversions = 0
    net = out_bit
    for _ in range(STEP_LIMIT):
        net = resolve(module, net)
        base = re.sub(r"\[\d+\]$", "", net)
        if module.directions.get(base) == "input":
            result = (list(reversed(flops)), inversions, net)
            memo[key] = result
            return result
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{module_name}: chain to {out_bit} reaches net {net} "
                               f"with {len(drivers)} drivers")
        master, name, pin, pins = drivers[0]
        if master in modules:
            child_flops, child_inversions, child_input = trace(modules, master, pin, memo)
            flops += [f"{name}/{flop}" for flop in reversed(child_flops)]
            inversions += child_inversions
            net = pin_net(module, master, name, pins, child_input, modules)
        elif master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pin_net(module, master, name, pins, "SI", modules)
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pins["A"][0]
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        elif master.startswith("AND2") and pin == "Y":
            gated = [other for other in ("A", "B") if reaches_port(module, pins[other][0], "test_mode")]
            if len(gated) != 1:
                raise NetlistError(f"{module_name}: chain to {out_bit} passes AND gate {name}, "
                                   f"which is not gated by test_mode")
            net = pins["B" if gated[0] == "A" else "A"][0]
        else:
            raise NetlistError(f"{module_name}: chain to {out_bit} passes {master} {name} at pin {pin}")
    raise NetlistError(f"{module_name}: chain to {out_bit} does not end")


def count_scan_flops(modules, module_name, counts):
    if module_name in counts:
        return counts[module_name]
    total = 0
    for master, name, pins in modules[module_name].instances:
        if master.startswith("SDFH"):
            total += 1
        elif master in modules:
            total += count_scan_flops(modules, master, counts)
    counts[module_name] = total
    return total


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--header", required=True, help="SystemVerilog include to write")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    try:
        modules = parse(options.netlists)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top}")
        index_drivers(modules)
        top = modules[options.top]
        for port in ("scan_in", "scan_out", "test_mode"):
            if port not in top.directions:
                raise NetlistError(f"{options.top} has no port {port}")
        chains = list(reversed(list(bit_indices(top.ranges["scan_out"]))))

        memo = {}
        results = []
        broken = []
        for chain in chains:
            try:
                flops, inversions, source = trace(modules, options.top, f"scan_out[{chain}]", memo)
                if source != f"scan_in[{chain}]":
                    raise NetlistError(f"scan_out[{chain}] is fed from {source}")
                if not flops:
                    raise NetlistError(f"chain {chain} holds no flop")
                results.append((chain, flops, inversions))
            except NetlistError as error:
                broken.append(str(error))
        for error in broken:
            print(f"scan_chains: {error}")
        if broken:
            raise NetlistError(f"{len(broken)} of {len(chains)} chains broken")

        # Every scan flop on exactly one chain
        on_chains = [flop for chain, flops, inversions in results for flop in flops]
        repeated = len(on_chains) - len(set(on_chains))
        total = count_scan_flops(modules, options.top, {})
        if repeated or len(on_chains) != total:
            raise NetlistError(f"{len(on_chains)} flops on chains ({repeated} repeated), "
                               f"{total} scan flops in {options.top}")
    except (NetlistError, KeyError, ValueError, AttributeError) as error:
        print(f"scan_chains: {error}")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  first / last")
    for chain, flops, inversions in results:
        print(f"{chain:>5} {len(flops):>6} {inversions % 2:>7}  {flops[0]} / {flops[-1]}")
    print(f"{len(on_chains)} of {total} scan flops on {len(results)} chains")

    # Icarus takes no unpacked array parameters, so lengths come from a function
    with open(options.header, "w") as handle:
        count = len(results)
        inverts = "".join(str(inversions % 2) for chain, flops, inversions in reversed(results))
        longest = max(len(flops) for chain, flops, inversions in results)
        handle.write(f"localparam int CHAIN_COUNT = {count};\n")
        handle.write(f"localparam int CHAIN_LONGEST = {longest};\n")
        handle.write(f"localparam logic [CHAIN_COUNT-1:0] CHAIN_INVERTS = {count}'b{inverts};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n")
        handle.write("  case (chain)\n")
        for chain, flops, inversions in results:
            handle.write(f"    {chain}: return {len(flops)};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
