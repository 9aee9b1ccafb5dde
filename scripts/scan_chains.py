#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# ============================================================================
# Netlist reading
# ============================================================================
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[(){}.,;:\[\]]")


SPARE_PREFIX = "spare_"


def norm(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = []

    def bits(self, name, width):
        return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def parse_modules(path):
    with open(path) as handle:
        toks = tokens(handle.read())
    modules = {}
    position = 0

    def until(stop):
        nonlocal position
        start = position
        while toks[position] != stop:
            position += 1
        position += 1
        return toks[start:position - 1]

    module = None
    while position < len(toks):
        word = toks[position]
        position += 1
        if word == "module":
            module = Module(toks[position])
            modules[module.name] = module
            until(";")
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "wire", "inout"):
            body = until(";")
            width = 0
            if body and body[0] == "[":
                width = int(body[1]) - int(body[3]) + 1
                body = body[5:]
            for name in (norm(item) for item in body if item != ","):
                if word == "input":
                    module.inputs[name] = width
                elif word == "output":
                    module.outputs[name] = width
        elif module is not None:
            cell = word
            instance = norm(toks[position])
            position += 1
            body = until(";")
            pins = {}
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    index += 2
                    expression = []
                    while True:
                        item = body[index]
                        if item == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif item == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(item)
                        index += 1
                    nets = [norm(item) for item in expression if item not in "{},"]
                    pins[pin] = nets
                index += 1
            module.instances.append((cell, instance, pins))
    return modules


# Bits of a port connection, LSB first
def pin_bits(pins, pin):
    return list(reversed(pins.get(pin, [])))


# ============================================================================
# Tracing
# ============================================================================
class Tracer:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = {}
        for port, width in module.inputs.items():
            for bit in module.bits(port, width):
                self.drivers[bit] = ("port", bit, None)
        for cell, instance, pins in module.instances:
            if cell in partitions:
                outputs = partitions[cell]["outputs"]
            else:
                outputs = OUTPUT_PINS | MACRO_OUTPUTS
            for pin, nets in pins.items():
                if pin not in outputs:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    self.drivers[net] = (cell, instance, (pin, bit, pins))

    def trace(self, scan_out):
        net = scan_out
        flops = 0
        latches = 0
        invert = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"{scan_out}: loop at net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise ValueError(f"{scan_out}: net {net} has no driver")
            cell, instance, detail = self.drivers[net]
            if cell == "port":
                if not instance.startswith("scan_in["):
                    raise ValueError(f"{scan_out}: reaches input port {instance}")
                return instance, flops, latches, invert
            pin, bit, pins = detail
            if cell in self.partitions:
                chain = self.partitions[cell]["chains"].get(f"{pin}[{bit}]")
                if chain is None:
                    raise ValueError(f"{scan_out}: reaches {instance}/{pin}[{bit}], not a scan output")
                source, sub_flops, sub_latches, sub_invert = chain
                flops += sub_flops
                latches += sub_latches
                invert ^= sub_invert
                index = int(source[len("scan_in["):-1])
                net = pin_bits(pins, "scan_in")[index]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif cell.startswith("INV") and pin == "Y":
                invert ^= 1
                net = pins["A"][0]
            elif cell.startswith("SDFH") and pin == "QN":
                flops += 1
                invert ^= 1
                net = pins["SI"][0]
            elif cell.startswith("DLL") and pin == "Q":
                latches += 1
                net = pins["D"][0]
            else:
                raise ValueError(f"{scan_out}: net {net} is driven by {cell} {instance}/{pin}")


def chains_of(module, partitions):
    tracer = Tracer(module, partitions)
    width = module.outputs.get("scan_out")
    if width is None:
        raise ValueError(f"{module.name} has no scan_out port")
    return {port: tracer.trace(port) for port in module.bits("scan_out", width)}


# Flops of a placed partition that lie on the top's chains
def partition_length(partition):
    return sum(flops for _, flops, _, _ in partition["chains"].values())


# ============================================================================
# Output
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse_modules(path))

    # Partitions first, then the top that places them
    partitions = {}
    for name, module in modules.items():
        if name != args.top:
            partitions[name] = {"chains": chains_of(module, {}), "outputs": set(module.outputs)}
    top = modules[args.top]
    chains = chains_of(top, partitions)

    count = len(chains)
    lengths = []
    inverts = []
    failed = False
    for index in range(count):
        source, flops, latches, invert = chains[f"scan_out[{index}]"]
        if source != f"scan_in[{index}]":
            print(f"chain {index}: scan_out[{index}] is fed from {source}")
            failed = True
        print(f"chain {index:2d}: {source} to scan_out[{index}], {flops} flops, "
              f"{latches} lockup latches, {'inverting' if invert else 'non-inverting'}")
        lengths.append(flops)
        inverts.append(invert)

    # Every scan flop of the top module must sit on a chain, but the spare
    # flops (named by the spare prefix), which the spare plan keeps off the
    # chains. A spare flop that a metal-only fix took as a register is on
    # no chain either, and is counted.
    spares = [(cell, pins) for cell, name, pins in top.instances
              if cell.startswith("SDFH") and name.startswith(SPARE_PREFIX)]
    in_use = sum(1 for _, pins in spares if pins.get("QN"))
    scan_flops = sum(1 for cell, _, _ in top.instances if cell.startswith("SDFH")) - len(spares)
    plain_flops = sum(1 for cell, _, _ in top.instances if cell.startswith("DFF"))
    traced = sum(lengths) - sum(
        partition_length(partitions[cell]) for cell, _, _ in top.instances
        if cell in partitions)
    print(f"{args.top}: {traced} of {scan_flops} scan flops on the chains, "
          f"{plain_flops} flops without scan")
    if spares:
        print(f"{args.top}: {len(spares)} spare flops off the chains, {in_use} of them "
              f"registers of a metal-only fix and so not scanned")
    if traced != scan_flops:
        print(f"{args.top}: {scan_flops - traced} scan flops are on no chain")
        failed = True

    with open(args.out, "w") as handle:
        handle.write(f"// {args.top} chains traced from {', '.join(args.netlist)}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(value) for value in lengths) + "};\n")
        handle.write("localparam bit CHAIN_INVERT [CHAINS] = '{"
                     + ", ".join(str(value) for value in inverts) + "};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
