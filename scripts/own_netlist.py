#!/usr/bin/env python3
# Gate-level netlist reader for the own checks

import pathlib
import re

# Output pins of the kit's cells and macros; every other cell pin is an input
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[[^\]]*\])|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, port):
        return bus_bits(port, self.widths.get(port))


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, select, count, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif word is not None:
            yield ("name", word)
        elif select is not None:
            yield ("select", select)
        elif count is not None:
            yield ("number", count)
        else:
            yield ("punct", other)


def constant_bits(text):
    size, value = text.lower().split("'")
    base = value[0]
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found '{item[1]}' near token {self.position}")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.take() != ";":
            pass


def parse_range(select):
    parts = select[1:-1].split(":")
    if len(parts) != 2:
        return None
    return int(parts[0]), int(parts[1])


def expression_bits(parser, module):
    kind, value = parser.peek()
    if value == "{":
        parser.take()
        if parser.peek()[0] == "number":
            count = int(parser.take())
            parser.take("punct", "{")
            inner = []
            while True:
                inner.extend(expression_bits(parser, module))
                if parser.peek()[1] != ",":
                    break
                parser.take()
            parser.take("punct", "}")
            parser.take("punct", "}")
            return inner * count
        bits = []
        while True:
            bits.extend(expression_bits(parser, module))
            if parser.peek()[1] == ",":
                parser.take()
                continue
            parser.take("punct", "}")
            return bits
    if kind == "constant":
        parser.take()
        return constant_bits(value)
    if kind == "name":
        parser.take()
        if parser.peek()[0] == "select":
            select = parser.take()
            width = parse_range(select)
            if width:
                return bus_bits(value, width)
            return [f"{value}{select}"]
        return module.port_bits(value) if value in module.widths else [value]
    raise NetlistError(f"{parser.path}: unexpected '{value}' in a connection")


def parse_module(parser, modules):
    module = Module(parser.take("name"))
    if parser.peek()[1] == "(":
        parser.take()
        while parser.peek()[1] != ")":
            kind, value = parser.peek()
            parser.take()
            if kind == "name":
                module.ports.append(value)
        parser.take()
    parser.take("punct", ";")

    while True:
        kind, value = parser.peek()
        if value == "endmodule":
            parser.take()
            break
        if value in ("input", "output", "inout", "wire"):
            parser.take()
            width = None
            if parser.peek()[0] == "select":
                width = parse_range(parser.take())
            while True:
                name = parser.take("name")
                if value != "wire":
                    module.directions[name] = value
                if width:
                    module.widths[name] = width
                if parser.take("punct") == ";":
                    break
            continue
        if value == "assign":
            parser.take()
            left = expression_bits(parser, module)
            parser.take("punct", "=")
            right = expression_bits(parser, module)
            parser.take("punct", ";")
            if len(left) != len(right):
                raise NetlistError(f"{parser.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
            continue
        if kind == "name":
            master = parser.take()
            if parser.peek()[1] == "#":
                raise NetlistError(f"{parser.path}: parameterised instance of {master} in {module.name}")
            name = parser.take("name")
            instance = Instance(master, name)
            parser.take("punct", "(")
            while parser.peek()[1] != ")":
                parser.take("punct", ".")
                pin = parser.take("name")
                parser.take("punct", "(")
                bits = [] if parser.peek()[1] == ")" else expression_bits(parser, module)
                parser.take("punct", ")")
                instance.pins[pin] = bits
                if parser.peek()[1] == ",":
                    parser.take()
            parser.take("punct", ")")
            parser.take("punct", ";")
            module.instances[name] = instance
            continue
        raise NetlistError(f"{parser.path}: unparsed '{value}' in module {module.name}")
    modules[module.name] = module


def read_netlists(paths):
    """Read gate-level Verilog files into a dict of modules by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        parser = Parser(list(tokens(text + "\n")), path)
        while parser.peek()[0] is not None:
            kind, value = parser.peek()
            if value == "module":
                parser.take()
                parse_module(parser, modules)
            elif value == "`timescale" or value == "`":
                parser.take()
            else:
                raise NetlistError(f"{path}: unparsed '{value}' outside a module")
    if not modules:
        raise NetlistError("no module in " + ", ".join(map(str, paths)))
    return modules


class Design:
    """A netlist hierarchy flattened to pins on nets, with instance paths joined by '/'."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.parent = {}
        self.ports = {}
        self._flatten(modules[top], "")
        for bit in self._module_bits(modules[top]):
            self.ports[bit] = modules[top].directions.get(bit.split("[")[0])

    def _module_bits(self, module):
        bits = []
        for port in module.ports:
            bits.extend(module.port_bits(port))
        return bits

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _flatten(self, module, scope):
        prefix = scope + "/" if scope else ""
        for left, right in module.aliases:
            self.join(self._net(prefix, left), self._net(prefix, right))
        for instance in module.instances.values():
            path = prefix + instance.name
            child = self.modules.get(instance.master)
            if child is not None:
                for pin, bits in instance.pins.items():
                    inner = child.port_bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, {child.name} declares {len(inner)}")
                    for outer, bit in zip(bits, inner):
                        self.join(self._net(prefix, outer), path + "/" + bit)
                self._flatten(child, path)
            else:
                self.cells[path] = instance

    def _net(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def connect(self):
        """Index every cell pin by its net."""
        for path, instance in self.cells.items():
            prefix = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(self._net(prefix, bit))
                    if pin in CELL_OUTPUTS or pin.startswith("rd_out"):
                        self.drivers.setdefault(net, []).append((path, name))
                    else:
                        self.loads.setdefault(net, []).append((path, name))
        return self

    def port_net(self, bit):
        return self.find(bit)


def level_of(master):
    """The threshold flavour of an ASAP7 cell: L, R, SL, or None for a macro or block."""
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else None


def is_physical(master):
    return bool(re.match(r"(TAPCELL|FILLER|DECAP)", master))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return bool(re.match(r"(DLL|DHL)", master))


def is_inverter(master):
    return bool(re.match(r"(INV|CKINV)", master))


def is_buffer(master):
    return bool(re.match(r"(BUF|HB)", master))


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.latches = []
        self.order = []
        self.inversions = 0

    @property
    def length(self):
        return len(self.flops) + len(self.latches)


def output_net(design, path, pins):
    instance = design.cells[path]
    prefix = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
    for pin in pins:
        bits = instance.pins.get(pin)
        if bits:
            return design.find(design._net(prefix, bits[0]))
    return None


def trace_chain(design, scan_in, scan_out):
    """Follow a scan chain from an input port bit through buffers, inverters, scan flops and latches."""
    chain = Chain(scan_in, scan_out)
    end = design.find(scan_out)
    net = design.find(scan_in)
    inverted = 0
    seen = set()
    while True:
        # Search through buffers and inverters for the next chain element
        targets = []
        frontier = [(net, inverted)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                targets.append(("end", None, parity))
            for path, pin in design.loads.get(current, []):
                master = design.cells[path].master
                if pin == "SI" and is_scan_flop(master):
                    targets.append(("flop", path, parity))
                elif pin == "D" and is_latch(master):
                    targets.append(("latch", path, parity))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    following = output_net(design, path, ["Y"])
                    if following is not None:
                        frontier.append((following, parity ^ is_inverter(master)))
        if len(targets) != 1:
            names = ", ".join(f"{kind} {path or scan_out}" for kind, path, _ in targets[:4])
            where = chain.order[-1] if chain.order else scan_in
            if not targets:
                raise NetlistError(f"chain {scan_in}: nothing of the chain follows {where}")
            raise NetlistError(f"chain {scan_in}: {len(targets)} elements follow {where} ({names})")
        kind, path, inverted = targets[0]
        if kind == "end":
            chain.inversions = inverted
            return chain
        if path in seen:
            raise NetlistError(f"chain {scan_in}: loops back to {path}")
        seen.add(path)
        chain.order.append(path)
        master = design.cells[path].master
        if kind == "flop":
            chain.flops.append(path)
            net = output_net(design, path, ["QN", "Q"])
            inverted ^= "QN" in design.cells[path].pins
        else:
            chain.latches.append(path)
            net = output_net(design, path, ["Q", "QN"])
            inverted ^= "QN" in design.cells[path].pins and "Q" not in design.cells[path].pins
        if net is None:
            raise NetlistError(f"chain {scan_in}: {path} ({master}) has no connected output")


def read_chain_file(path):
    """Read a scan_chains.txt: a header line per chain with its flop count, then its elements in shift order.

    An element is a cell, a flop or a lockup latch, or for a chain that runs through a partition first a line
    'partition INSTANCE CHAIN FLOPS', whose cells the partition's own description lists. The header's count
    covers the flops of both levels.
    """
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"^(\d+) (\S+) (\S+) (\d+)\s*$", line)
        part = re.match(r"^\s+partition (\S+) (\d+) (\d+)\s*$", line)
        if header:
            chains.append({"chain": int(header.group(1)), "scan_in": header.group(2),
                           "scan_out": header.group(3), "count": int(header.group(4)), "members": [],
                           "partition": None})
        elif part and chains:
            if chains[-1]["members"] or chains[-1]["partition"]:
                raise NetlistError(f"{path}:{number}: a partition part must come first in its chain, and once")
            chains[-1]["partition"] = (part.group(1), int(part.group(2)), int(part.group(3)))
        elif re.match(r"^\s+\S+\s*$", line) and chains:
            chains[-1]["members"].append(line.strip().replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise NetlistError(f"{path}: no chain listed")
    return chains


def parse_chain_argument(text):
    """FILE, or INSTANCE:OFFSET:FILE for a partition's chains entering the top at port bit OFFSET."""
    parts = text.split(":")
    if len(parts) == 1:
        return "", 0, pathlib.Path(parts[0])
    if len(parts) == 3 and parts[1].isdigit():
        return parts[0], int(parts[1]), pathlib.Path(parts[2])
    raise NetlistError(f"chain description '{text}' is not FILE or INSTANCE:OFFSET:FILE")


def chain_arguments(texts):
    """The (instance, offset, path) of each chain description argument; every file must exist."""
    files = []
    for text in texts:
        instance, offset, path = parse_chain_argument(text)
        if not path.is_file():
            raise NetlistError(f"chain file {path} is missing")
        files.append((instance, offset, path))
    return files


def bit_index(name, port):
    match = re.match(rf"^{port}\[(\d+)\]$", name)
    if not match:
        raise NetlistError(f"chain port {name} is not a bit of {port}")
    return int(match.group(1))


def join_chain_files(files):
    """Join the levels' chain descriptions into the chains of the top, by scan_in bit.

    files holds (instance, offset, path): instance is empty for the top's own description, else a partition
    whose chain c enters the top at scan_in[offset + c]. A top chain that names a partition part takes that
    partition chain's cells, prefixed with the instance, ahead of its own. Returns a dict of
    scan_in bit to (path, flop count, cells) and a list of problems.
    """
    partitions = {}
    tops = []
    for instance, offset, path in files:
        chains = read_chain_file(path)
        if instance:
            partitions[instance] = (offset, path, {chain["chain"]: chain for chain in chains})
        else:
            tops.append((path, chains))

    described = {}
    problems = []
    used = set()

    def add(index, entry):
        if index in described:
            raise NetlistError(f"scan_in[{index}] is described twice")
        described[index] = entry

    for path, chains in tops:
        for chain in chains:
            index = bit_index(chain["scan_in"], "scan_in")
            if bit_index(chain["scan_out"], "scan_out") != index:
                raise NetlistError(f"{path}: chain {chain['chain']} joins {chain['scan_in']} to {chain['scan_out']}")
            members = list(chain["members"])
            if chain["partition"]:
                instance, number, flops = chain["partition"]
                if instance not in partitions:
                    raise NetlistError(f"{path}: chain {index} runs through {instance}, whose chain description is not given")
                offset, partition_path, partition_chains = partitions[instance]
                if offset + number != index:
                    problems.append(f"chain {index}: {path} runs it through {instance} chain {number}, which "
                                    f"enters the top at scan_in[{offset + number}]")
                if number not in partition_chains:
                    raise NetlistError(f"{path}: chain {index} runs through {instance} chain {number}, "
                                       f"which {partition_path} does not list")
                inner = partition_chains[number]
                if inner["count"] != flops:
                    problems.append(f"chain {index}: {path} gives {instance} chain {number} {flops} flops, "
                                    f"{partition_path} {inner['count']}")
                members = [f"{instance}/{member}" for member in inner["members"]] + members
                used.add((instance, number))
            add(index, (path, chain["count"], members))

    for instance, (offset, path, chains) in sorted(partitions.items()):
        for number, chain in sorted(chains.items()):
            if (instance, number) in used:
                continue
            index = offset + bit_index(chain["scan_in"], "scan_in")
            if offset + bit_index(chain["scan_out"], "scan_out") != index:
                raise NetlistError(f"{path}: chain {number} joins {chain['scan_in']} to {chain['scan_out']}")
            if index in described:
                problems.append(f"chain {index}: {described[index][0]} describes it without a partition part, "
                                f"where {path} puts {instance} chain {number}")
                continue
            add(index, (path, chain["count"], [f"{instance}/{member}" for member in chain["members"]]))
    return described, problems
