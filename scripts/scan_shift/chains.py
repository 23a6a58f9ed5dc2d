# ============================================================================
# chains.py : structural scan chain tracing on a flat design
# ============================================================================
import re
from collections import defaultdict

from netlist import constant, net_name

PASSING = ("buffer", "inverter")


class Port:
    __slots__ = ("name", "index")

    def __init__(self, name, index):
        self.name  = name
        self.index = index

    def __str__(self):
        return self.name if self.index is None else "%s[%d]" % (self.name, self.index)


class Chain:
    def __init__(self, index):
        self.index      = index
        self.flops      = []
        self.inversions = 0
        self.error      = None
        self.clocks     = set()

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (self.length + self.inversions) % 2


class Graph:
    def __init__(self, design, library):
        self.design      = design
        self.library     = library
        self.drivers     = defaultdict(list)
        self.loads       = defaultdict(list)
        self.kinds       = {}
        self.clock_cache = {}

        for leaf in design.leaves:
            info = library.get(leaf.cell)
            kind = info["kind"] if info else "macro"
            self.kinds[id(leaf)] = kind
            directions = info["pins"] if info else {}
            for pin, nets in leaf.pins.items():
                direction = directions.get(pin, "unknown")
                for net in nets:
                    if constant(net) is not None:
                        continue
                    if direction == "output":
                        self.drivers[net].append((leaf, pin))
                    else:
                        self.loads[net].append((leaf, pin))

        top = design.top
        for name in top.ports:
            direction = top.directions.get(name)
            for _, index in top.bits(name):
                net = design.port_net(name, index)
                if constant(net) is not None:
                    continue
                if direction == "input":
                    self.drivers[net].append((Port(name, index), None))
                elif direction == "output":
                    self.loads[net].append((Port(name, index), None))

    def kind(self, leaf):
        return self.kinds[id(leaf)]

    def passing_pins(self, leaf):
        pins = self.library[leaf.cell]["pins"]
        source = next(pin for pin, direction in pins.items() if direction == "input")
        target = next(pin for pin, direction in pins.items() if direction == "output")
        return source, target

    def pin_net(self, leaf, pin):
        nets = leaf.pins.get(pin)
        if not nets:
            return None
        return nets[0]

    # ------------------------------------------------------------------------
    # Forward: from a net through buffers and inverters to scan inputs
    # ------------------------------------------------------------------------
    def forward(self, start):
        ends = []
        seen = set()
        stack = [(start, 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, ()):
                if isinstance(load, Port):
                    if load.name == "scan_out":
                        ends.append((load, parity))
                    continue
                kind = self.kind(load)
                if kind == "scan" and pin == "SI":
                    ends.append((load, parity))
                elif kind in PASSING:
                    source, target = self.passing_pins(load)
                    if pin == source:
                        output = self.pin_net(load, target)
                        if output is not None:
                            stack.append((output, parity ^ (kind == "inverter")))
        return ends

    # ------------------------------------------------------------------------
    # Backward: from a net through buffers and inverters to its source
    # ------------------------------------------------------------------------
    def source(self, net, through_gates=False):
        parity = 0
        for _ in range(10000):
            value = constant(net)
            if value is not None:
                return "constant " + value, parity
            drivers = self.drivers.get(net, [])
            if not drivers:
                return "undriven net " + net_name(net), parity
            if len(drivers) > 1:
                return "net %s with %d drivers" % (net_name(net), len(drivers)), parity
            driver, _ = drivers[0]
            if isinstance(driver, Port):
                return "port " + str(driver), parity
            kind = self.kind(driver)
            if kind in PASSING:
                source, _ = self.passing_pins(driver)
                parity ^= kind == "inverter"
                net = self.pin_net(driver, source)
            elif through_gates and kind == "clock_gate":
                net = self.pin_net(driver, "CLK")
            elif kind in ("tie0", "tie1"):
                return "constant " + kind[-1], parity
            else:
                return "%s %s" % (driver.cell, driver.path), parity
            if net is None:
                return "unconnected input of " + driver.path, parity
        return "loop at " + net_name(net), parity

    def clock_of(self, leaf):
        net = self.pin_net(leaf, "CLK")
        if net is None:
            return "unconnected"
        found = self.clock_cache.get(net)
        if found is None:
            origin, parity = self.source(net, through_gates=True)
            found = origin.replace("port ", "") + (" inverted" if parity else "")
            self.clock_cache[net] = found
        return found

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------
    def trace(self, index):
        chain = Chain(index)
        net = self.design.port_net("scan_in", index)
        visited = set()
        last = "scan_in[%d]" % index
        while True:
            ends = self.forward(net)
            if not ends:
                chain.error = last + " reaches no SI pin and no scan_out"
                return chain
            if len(ends) > 1:
                names = ", ".join(str(end) if isinstance(end, Port) else end.path for end, _ in ends[:4])
                chain.error = "%s forks to %s" % (last, names)
                return chain
            end, parity = ends[0]
            chain.inversions += parity
            if isinstance(end, Port):
                if end.index != index:
                    chain.error = "reaches %s instead of scan_out[%d]" % (end, index)
                elif not chain.flops:
                    chain.error = "scan_in[%d] reaches scan_out[%d] through no flop" % (index, index)
                return chain
            if id(end) in visited:
                chain.error = "loops back to " + end.path
                return chain
            visited.add(id(end))
            chain.flops.append(end)
            chain.clocks.add(self.clock_of(end))
            net = self.pin_net(end, "QN")
            last = "QN of " + end.path
            if net is None:
                chain.error = "QN of %s unconnected" % end.path
                return chain

    # Scan flops and clock gates whose SE does not follow scan_en
    def enable_faults(self):
        faults = []
        counted = 0
        for leaf in self.design.leaves:
            if self.kind(leaf) not in ("scan", "clock_gate"):
                continue
            counted += 1
            net = self.pin_net(leaf, "SE")
            if net is None:
                faults.append((leaf, "SE unconnected"))
                continue
            origin, parity = self.source(net)
            if origin != "port scan_en" or parity:
                faults.append((leaf, origin + (" inverted" if parity else "")))
        return counted, faults

    def off_chain(self, chains):
        on_chain = set()
        for chain in chains:
            on_chain.update(id(flop) for flop in chain.flops)
        tied = []
        live = []
        for leaf in self.design.leaves:
            if self.kind(leaf) != "scan" or id(leaf) in on_chain:
                continue
            net = self.pin_net(leaf, "SI")
            origin = "SI unconnected" if net is None else self.source(net)[0]
            if origin.startswith("constant"):
                tied.append(leaf)
            else:
                live.append((leaf, origin))
        return tied, live


def tie_flavor(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else "R"
