#!/usr/bin/env python3
# Scan chain tracer
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.alias = {}

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.alias[first] = second

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.peek()
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(width))
            return [f"constant {digit}" for digit in digits[-int(width):]]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return module.port_bits(name)

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if width is not None:
                module.vectors[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, module, block=None, block_chains=None):
        self.module = module
        self.block = block
        self.block_chains = {chain["index"]: chain for chain in (block_chains or [])}
        self.loads = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                self.loads.setdefault(module.root(net), []).append((cell, name, pin))
        self.pins = {name: (cell, pins) for cell, name, pins in module.instances}
        self.outputs = {}
        for port, kind in module.ports.items():
            if kind == "output":
                for bit in module.port_bits(port):
                    self.outputs.setdefault(module.root(bit), []).append(bit)

    def net_of(self, name, pin):
        net = self.pins[name][1].get(pin)
        if net is None or net.startswith("constant"):
            raise NetlistError(f"pin {name}/{pin} is not connected")
        return self.module.root(net)

    def reach(self, net):
        # Follow buffers and inverters from a net to the pins and output ports that it drives
        reached = []
        pending = [(self.module.root(net), False)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for bit in self.outputs.get(current, []):
                reached.append(("port", bit, "", inverted))
            for cell, name, pin in self.loads.get(current, []):
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    pending.append((self.net_of(name, "Y"), inverted ^ bool(INVERTER.match(cell))))
                else:
                    reached.append((cell, name, pin, inverted))
        return reached

    def endpoints(self, net):
        found = []
        for cell, name, pin, inverted in self.reach(net):
            if cell == "port" and name.startswith("scan_out["):
                found.append(("port", name, inverted))
            elif pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", name, inverted))
            elif cell == self.block and pin.startswith("scan_in["):
                found.append(("block", (name, int(pin[8:-1])), inverted))
        return found

    def enables(self):
        return {name: inverted for cell, name, pin, inverted in self.reach("scan_en") if pin in ("SE", "scan_en")}

    def trace(self, index, owners, block_owners):
        start = f"scan_in[{index}]"
        net = self.module.root(start)
        length = 0
        inverting = False
        for _ in range(len(self.module.instances) + 2):
            found = self.endpoints(net)
            if not found:
                raise NetlistError(f"chain {index} cannot be traced past net {net} after {length} flops")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"chain {index} forks at net {net} to {names}")
            kind, item, inverted = found[0]
            inverting ^= inverted
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {item} after {length} flops")
                return {"index": index, "length": length, "inverting": inverting}
            if kind == "flop":
                if item in owners:
                    raise NetlistError(f"flop {item} is on chains {owners[item]} and {index}")
                owners[item] = index
                length += 1
                inverting ^= "QN" in self.pins[item][1]
                net = self.net_of(item, "QN" if "QN" in self.pins[item][1] else "Q")
            else:
                instance, chain = item
                if item in block_owners:
                    raise NetlistError(f"{instance} chain {chain} is on chains {block_owners[item]} and {index}")
                if chain not in self.block_chains:
                    raise NetlistError(f"{instance} has no traced chain {chain}")
                block_owners[item] = index
                inner = self.block_chains[chain]
                length += inner["length"]
                inverting ^= inner["inverting"]
                net = self.net_of(instance, f"scan_out[{inner['end']}]")
        raise NetlistError(f"chain {index} loops")


def trace_module(module, chains, block=None, block_module=None, block_chains=None):
    tracer = Tracer(module, block, block_chains)
    owners = {}
    block_owners = {}
    results = []
    errors = []
    for index in chains:
        try:
            chain = tracer.trace(index, owners, block_owners)
            chain["end"] = index
            results.append(chain)
        except NetlistError as error:
            errors.append(str(error))

    # Every scan flop must be on exactly one chain, and so must every chain of every block instance
    flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
    loose = [name for name in flops if name not in owners]
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, for example {' '.join(loose[:3])}")
    blocks = [name for cell, name, pins in module.instances if cell == block]
    block_flops = 0
    if blocks:
        block_flops = sum(1 for cell, name, pins in block_module.instances if SCAN_FLOP.match(cell))
        for name in blocks:
            for chain in block_chains:
                if (name, chain["index"]) not in block_owners:
                    errors.append(f"{name} chain {chain['index']} is on no chain")

    # Every scan flop, clock gate and block must take its scan enable from scan_en, not inverted
    enabled = tracer.enables()
    gated = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell == block]
    unenabled = [name for name in gated if enabled.get(name, True)]
    if unenabled:
        errors.append(f"{len(unenabled)} of {len(gated)} scan flops, clock gates and blocks without scan_en on their scan enable, "
                      f"for example {' '.join(unenabled[:3])}")
    plain = [name for cell, name, pins in module.instances if PLAIN_FLOP.match(cell)]
    summary = {
        "scan_flops": len(flops),
        "chained_flops": len(owners),
        "block_instances": len(blocks),
        "block_scan_flops": block_flops,
        "plain_flops": plain,
        "enabled": len(gated) - len(unenabled),
    }
    return results, errors, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--json", required=True)
    parser.add_argument("--hex", required=True)
    arguments = parser.parse_args()
    failures = []

    # Trace the block's own chains first, since the top's chains run through them
    block_module = None
    block_chains = None
    if arguments.block:
        print(f"scan_chains: reading {arguments.block_netlist}", flush=True)
        block_module = read_netlist(arguments.block_netlist)[arguments.block]
        block_chains, errors, summary = trace_module(block_module, range(arguments.block_chains))
        print(f"scan_chains: {arguments.block} has {summary['scan_flops']} scan flops in {len(block_chains)} chains", flush=True)
        failures += [f"{arguments.block}: {error}" for error in errors]

    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    module = read_netlist(arguments.netlist)[arguments.top]
    chains, errors, summary = trace_module(module, range(arguments.chains), arguments.block, block_module, block_chains)
    failures += errors

    # Report each chain and the flop count
    total = summary["scan_flops"] + summary["block_instances"] * summary["block_scan_flops"]
    on_chains = sum(chain["length"] for chain in chains)
    print(f"scan_chains: {arguments.top} has {summary['scan_flops']} scan flops of its own", flush=True)
    if summary["block_instances"]:
        print(f"scan_chains: plus {summary['block_instances']} x {summary['block_scan_flops']} in {arguments.block} instances", flush=True)
    print(f"scan_chains: {total} scan flops, {on_chains} on traced chains", flush=True)
    print(f"scan_chains: {summary['enabled']} scan flops, clock gates and blocks of {arguments.top} take scan_en", flush=True)
    plain = " ".join(summary["plain_flops"]) or "none"
    print(f"scan_chains: {len(summary['plain_flops'])} flops without scan: {plain}", flush=True)
    for chain in chains:
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"scan_chains: chain {chain['index']:2d} traced, {chain['length']:5d} flops, {polarity}", flush=True)
    if on_chains != total and not failures:
        failures.append(f"{total} scan flops but {on_chains} on chains")
    for failure in failures:
        print(f"scan_chains: FAIL {failure}", flush=True)

    with open(arguments.json, "w") as handle:
        json.dump({"chains": chains, "summary": summary, "failures": failures}, handle, indent=1)

    # Give the testbench the chains only when every one is traced, so that it can still run after other faults
    if len(chains) == arguments.chains:
        with open(arguments.hex, "w") as handle:
            for chain in chains:
                handle.write(f"{(int(chain['inverting']) << 31) | chain['length']:08x}\n")
    if failures or len(chains) != arguments.chains:
        sys.exit(1)
    print(f"scan_chains: PASS, {len(chains)} chains traced", flush=True)


if __name__ == "__main__":
    main()
