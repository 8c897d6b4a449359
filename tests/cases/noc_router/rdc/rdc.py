#!/usr/bin/env python3
#==============================================================================
# rdc.py  Reset-domain crossings in a flattened gate netlist
#==============================================================================
import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

MAX_RESET_VARIABLES = 16


class CheckError(Exception):
    pass


#------------------------------------------------------------------------------
# Fine-grained cells
#------------------------------------------------------------------------------
def and3(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def not3(a):
    return None if a is None else 1 - a


def xor3(a, b):
    return None if a is None or b is None else a ^ b


def mux3(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else None


GATES = {
    "$_BUF_":    (("A",), lambda a: a),
    "$_NOT_":    (("A",), not3),
    "$_AND_":    (("A", "B"), and3),
    "$_OR_":     (("A", "B"), or3),
    "$_XOR_":    (("A", "B"), xor3),
    "$_NAND_":   (("A", "B"), lambda a, b: not3(and3(a, b))),
    "$_NOR_":    (("A", "B"), lambda a, b: not3(or3(a, b))),
    "$_XNOR_":   (("A", "B"), lambda a, b: not3(xor3(a, b))),
    "$_ANDNOT_": (("A", "B"), lambda a, b: and3(a, not3(b))),
    "$_ORNOT_":  (("A", "B"), lambda a, b: or3(a, not3(b))),
    "$_MUX_":    (("A", "B", "S"), mux3),
    "$_NMUX_":   (("A", "B", "S"), lambda a, b, s: not3(mux3(a, b, s))),
    "$_AOI3_":   (("A", "B", "C"), lambda a, b, c: not3(or3(and3(a, b), c))),
    "$_OAI3_":   (("A", "B", "C"), lambda a, b, c: not3(and3(or3(a, b), c))),
    "$_AOI4_":   (("A", "B", "C", "D"), lambda a, b, c, d: not3(or3(and3(a, b), and3(c, d)))),
    "$_OAI4_":   (("A", "B", "C", "D"), lambda a, b, c, d: not3(and3(or3(a, b), or3(c, d)))),
}

# Input that decides alone, and its deciding value, for taint blocking
CONTROLLING = {"$_AND_": 0, "$_NAND_": 0, "$_OR_": 1, "$_NOR_": 1}


class Flop:
    """One flip-flop bit: clock, asynchronous controls and next-state inputs."""

    def __init__(self, cell_type, ports):
        self.q = ports["Q"][0]
        self.clock = ports["C"][0]
        self.async_controls = []
        self.sync_reset = None
        self.enable = None
        self.d = ports["D"][0]
        kind = cell_type[2:].split("_")[0]
        flags = cell_type.split("_")[2] if cell_type.count("_") > 2 else ""
        level = lambda letter: 1 if letter == "P" else 0

        if kind in ("DFF", "DFFE") and len(flags) >= 3:
            self.async_controls.append((ports["R"][0], level(flags[1]), int(flags[2])))
            if kind == "DFFE":
                self.enable = (ports["E"][0], level(flags[3]))
        elif kind == "DFFE":
            self.enable = (ports["E"][0], level(flags[1]))
        elif kind in ("ALDFF", "ALDFFE"):
            self.async_controls.append((ports["L"][0], level(flags[1]), ports["AD"][0]))
            if kind == "ALDFFE":
                self.enable = (ports["E"][0], level(flags[2]))
        elif kind in ("DFFSR", "DFFSRE"):
            # Reset takes priority over set
            self.async_controls.append((ports["R"][0], level(flags[2]), 0))
            self.async_controls.append((ports["S"][0], level(flags[1]), 1))
            if kind == "DFFSRE":
                self.enable = (ports["E"][0], level(flags[3]))
        elif kind in ("SDFF", "SDFFE", "SDFFCE"):
            self.sync_reset = (ports["R"][0], level(flags[1]), int(flags[2]))
            if kind != "SDFF":
                self.enable = (ports["E"][0], level(flags[3]))
        elif kind != "DFF":
            raise CheckError(f"unsupported storage cell {cell_type}")
        self.async_controls = [c for c in self.async_controls if not isinstance(c[0], str) or c[0] == "x"]

    def next_inputs(self):
        inputs = [self.d]
        if self.enable:
            inputs.append(self.enable[0])
        if self.sync_reset:
            inputs.append(self.sync_reset[0])
        return [bit for bit in inputs if not isinstance(bit, str)]


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
class Netlist:
    def __init__(self, gates, words, top, primaries):
        module = gates["modules"][top]
        self.primaries = primaries
        self.gates = {}
        self.flops = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}

        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.inputs[bit] = name
        missing = [p for p in primaries if p not in self.inputs.values()]
        if missing:
            raise CheckError(f"no input named {', '.join(missing)}")

        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.aliases[bit].append((name, index, len(net["bits"])))

        for name, cell in module["cells"].items():
            kind = cell["type"]
            ports = cell["connections"]
            if kind in GATES:
                pins, _ = GATES[kind]
                self.gates[ports["Y"][0]] = (kind, [ports[p][0] for p in pins])
                self.driver[ports["Y"][0]] = "gate"
                for pin in pins:
                    self.loads[ports[pin][0]].append(("gate", ports["Y"][0]))
            elif kind.startswith("$_") and "Q" in ports:
                if "DLATCH" in kind or "SR_" in kind[:5]:
                    raise CheckError(f"latch {name} ({kind}) is not supported")
                flop = Flop(kind, ports)
                self.flops[flop.q] = flop
                self.driver[flop.q] = "flop"
                for bit in flop.next_inputs():
                    self.loads[bit].append(("next", flop.q))
            elif kind.startswith("$"):
                raise CheckError(f"unexpected cell {name} of type {kind}")
            else:
                # Black box, such as an SRAM macro: its outputs start paths without a reset
                directions = cell.get("port_directions", {})
                for port, bits in ports.items():
                    for bit in bits:
                        if isinstance(bit, str):
                            continue
                        if directions.get(port) == "output":
                            self.driver[bit] = "box"
                        else:
                            self.loads[bit].append(("box", name))

        self.register_names(words["modules"][top])
        self.clock_key = {q: self.trace_clock(f.clock) for q, f in self.flops.items()}

    #--------------------------------------------------------------------------
    # Names
    #--------------------------------------------------------------------------
    def register_names(self, module):
        """Names each flop bit after the register of its word-level cell. The
        front end calls that cell $driver$ and the variable's path; otherwise
        the wire of the cell's own scope that covers most of its output is
        taken."""
        by_alias = {}
        aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    aliases[bit].append((name, index, len(net["bits"])))
        for cell_name, cell in module["cells"].items():
            if "Q" not in cell["connections"] or not cell["type"].startswith("$"):
                continue
            q_bits = [b for b in cell["connections"]["Q"] if not isinstance(b, str)]
            if cell_name.startswith("$driver$"):
                register = cell_name[len("$driver$"):]
                labels = [(register, i, len(q_bits)) for i in range(len(q_bits))]
            else:
                scope = cell_name.rsplit(".", 1)[0] + "." if "." in cell_name else ""
                in_scope = lambda n: n.startswith(scope) and "." not in n[len(scope):]
                cover = defaultdict(int)
                for bit in q_bits:
                    for name, _, _ in aliases[bit]:
                        cover[name] += 1
                labels = []
                for bit in q_bits:
                    names = [a for a in aliases[bit] if in_scope(a[0])] or aliases[bit] or [(f"net{bit}", 0, 1)]
                    labels.append(min(names, key=lambda a: (-cover[a[0]], len(a[0]), a[0])))
            for bit, label in zip(q_bits, labels):
                for name, index, _ in aliases[bit]:
                    by_alias[(name, index)] = label
        self.flop_name = {}
        for q in self.flops:
            label = None
            for name, index, _ in self.aliases[q]:
                label = by_alias.get((name, index))
                if label:
                    break
            if label is None:
                label = (self.net_name(q), 0, 1)
            self.flop_name[q] = label

    def net_name(self, bit):
        names = [(n, i, w) for n, i, w in self.aliases.get(bit, []) if not n.startswith("$")]
        if not names:
            return f"net{bit}"
        name, index, width = min(names, key=lambda a: (a[0].count("."), len(a[0]), a[0]))
        return name if width == 1 else f"{name}[{index}]"

    def register(self, q):
        """Register of a flop bit, with the elements of an array taken together."""
        return re.sub(r"(\[\d+\])+$", "", self.flop_name[q][0])

    def bit_label(self, q):
        name, index, width = self.flop_name[q]
        return name if width == 1 else f"{name}[{index}]"

    def trace_clock(self, bit):
        seen = set()
        while self.driver.get(bit) == "gate" and self.gates[bit][0] in ("$_BUF_", "$_NOT_") and bit not in seen:
            seen.add(bit)
            bit = self.gates[bit][1][0]
        return bit

    #--------------------------------------------------------------------------
    # Synchronizer chains
    #--------------------------------------------------------------------------
    def clear_gate(self, out, bit):
        """True if gate out passes bit on or forces a constant, as a
        synchronous clear or set does, and mixes in no other data."""
        kind, inputs = self.gates[out]
        if kind == "$_BUF_":
            return inputs == [bit]
        if kind == "$_MUX_":
            a, b, s = inputs
            if s == bit or (a == bit) == (b == bit):
                return False
            other = b if a == bit else a
            return other in ("0", "1")
        if kind in ("$_AND_", "$_OR_"):
            return inputs.count(bit) == 1
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            return inputs[0] == bit and inputs[1] != bit
        return False

    def feeds_data_only(self, bit, clock):
        """True if bit reaches nothing but the data inputs of flops on clock,
        directly or through synchronous clears."""
        loads = self.loads.get(bit, [])
        if not loads:
            return False
        for kind, target in loads:
            if kind == "gate":
                if not self.clear_gate(target, bit) or not self.feeds_data_only(target, clock):
                    return False
            elif kind == "next":
                flop = self.flops[target]
                if flop.d != bit or self.clock_key[target] != clock or bit in flop.next_inputs()[1:]:
                    return False
            else:
                return False
        return True

    #--------------------------------------------------------------------------
    # Asynchronous controls under a reset state
    #--------------------------------------------------------------------------
    def reset_support(self, bits):
        """Free variables that the asynchronous controls on bits depend on:
        flop states, inputs other than the primary resets, black-box outputs."""
        support, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                if bit in ("x", "z"):
                    support.add(bit)
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source == "gate":
                stack.extend(self.gates[bit][1])
            elif source == "flop":
                support.add(bit)
                for pin, _, value in self.flops[bit].async_controls:
                    stack.append(pin)
                    stack.append(value)
            elif self.inputs.get(bit) in self.primaries:
                continue
            else:
                support.add(bit)
        return support

    def evaluate(self, bit, asserted, state, memo):
        """Two-valued value of bit with the primary resets in asserted held low
        and every free variable taken from state."""
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else state[bit]
        if bit in memo:
            return memo[bit]
        source = self.driver.get(bit)
        if source == "gate":
            kind, inputs = self.gates[bit]
            value = GATES[kind][1](*[self.evaluate(b, asserted, state, memo) for b in inputs])
        elif source == "flop":
            forced = self.forced(self.flops[bit], asserted, state, memo)
            value = state[bit] if forced is None else forced
        elif self.inputs.get(bit) in self.primaries:
            value = 0 if self.inputs[bit] in asserted else 1
        else:
            value = state[bit]
        memo[bit] = value
        return value

    def forced(self, flop, asserted, state, memo):
        for pin, active, value in flop.async_controls:
            if self.evaluate(pin, asserted, state, memo) == active:
                return value if isinstance(value, int) else self.evaluate(value, asserted, state, memo)
        return None

    def events(self):
        """Every way one primary reset can assert: the primary and the set
        already asserted with it."""
        for primary in self.primaries:
            others = [p for p in self.primaries if p != primary]
            for size in range(len(others) + 1):
                for before in itertools.combinations(others, size):
                    yield primary, frozenset(before)

    def states(self, support):
        variables = sorted(support, key=str)
        if len(variables) > MAX_RESET_VARIABLES:
            raise CheckError(f"reset logic depends on {len(variables)} free variables, more than {MAX_RESET_VARIABLES}")
        for values in itertools.product((0, 1), repeat=len(variables)):
            yield dict(zip(variables, values))

    #--------------------------------------------------------------------------
    # Combinational fan-in
    #--------------------------------------------------------------------------
    def fanin_sources(self, sources):
        """Maps every net to a bit set of the source flops that reach it
        through combinational cells only."""
        index = {q: i for i, q in enumerate(sources)}
        reach = {}

        def visit(root):
            stack = [(root, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in reach and not expanded:
                    continue
                if isinstance(bit, str):
                    reach[bit] = 0
                    continue
                if self.driver.get(bit) != "gate":
                    reach[bit] = (1 << index[bit]) if bit in index else 0
                    continue
                inputs = self.gates[bit][1]
                if expanded:
                    value = 0
                    for b in inputs:
                        value |= reach.get(b, 0)
                    reach[bit] = value
                else:
                    reach[bit] = 0
                    stack.append((bit, True))
                    stack.extend((b, False) for b in inputs if b not in reach)
            return reach[root]

        return visit

    #--------------------------------------------------------------------------
    # Isolation by a signal of the capturing clock
    #--------------------------------------------------------------------------
    def tainted(self, capture, source, fixed):
        """True if the next state of capture can depend on source with the nets
        of fixed held at their values. Three-valued, so it can only err toward
        dependence."""
        memo = {}

        def walk(bit):
            if isinstance(bit, str):
                return (int(bit) if bit in ("0", "1") else None, False)
            if bit in memo:
                return memo[bit]
            memo[bit] = (None, False)
            if bit == source:
                result = (None, True)
            elif bit in fixed:
                result = (fixed[bit], False)
            elif self.driver.get(bit) != "gate":
                result = (None, False)
            else:
                kind, inputs = self.gates[bit]
                values = [walk(b) for b in inputs]
                value = GATES[kind][1](*[v for v, _ in values])
                if kind in CONTROLLING:
                    decide = CONTROLLING[kind]
                    blocked = any(v == decide and not t for v, t in values)
                    taint = not blocked and any(t for _, t in values)
                elif kind in ("$_MUX_", "$_NMUX_"):
                    (a, at), (b, bt), (s, st) = values
                    if st:
                        taint = not (a == b and a is not None and not at and not bt)
                    elif s is None:
                        taint = at or bt
                    else:
                        taint = bt if s == 1 else at
                else:
                    taint = any(t for _, t in values)
                result = (value, taint)
            memo[bit] = result
            return result

        flop = self.flops[capture]
        d = walk(flop.d)
        if flop.enable:
            e = walk(flop.enable[0])
            if not e[1] and e[0] is not None and e[0] != flop.enable[1]:
                d = (None, False)
            elif e[1]:
                d = (None, True)
        if flop.sync_reset:
            r = walk(flop.sync_reset[0])
            if r[1]:
                d = (None, True)
            elif r[0] == flop.sync_reset[1]:
                d = (flop.sync_reset[2], False)
        return d[1]


#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------
def describe(event, primaries):
    primary, before = event
    rest = [p for p in primaries if p != primary]
    held = ", ".join(f"{p} {'low' if p in before else 'high'}" for p in rest)
    return f"{primary} falls" + (f" with {held}" if held else "")


def check(netlist):
    flops = netlist.flops
    primaries = netlist.primaries
    controlled = [q for q, f in flops.items() if f.async_controls]
    events = list(netlist.events())

    # Reset tree: which events assert each control net, and which leave it asserted
    controls = defaultdict(list)
    for q in controlled:
        for pin, active, _ in flops[q].async_controls:
            controls[(pin, active)].append(q)

    def active(q, asserted, state, memo):
        return netlist.forced(flops[q], asserted, state, memo) is not None

    print(f"RDC flops: {len(flops)}, with an asynchronous reset: {len(controlled)}")
    print("RDC reset nets, each with the events that assert it:")
    for (pin, level), members in sorted(controls.items(), key=lambda item: netlist.net_name(item[0][0])):
        support = netlist.reset_support([pin])
        asserting = []
        for event in events:
            primary, before = event
            for state in netlist.states(support):
                pre = netlist.evaluate(pin, before, state, {})
                post = netlist.evaluate(pin, before | {primary}, state, {})
                if pre != level and post == level:
                    asserting.append(describe(event, primaries))
                    break
        print(f"  {netlist.net_name(pin):32s} {len(members):6d} flops   {'; '.join(asserting) or 'no primary reset'}")

    # Violating events for each pair of control signatures
    signature = {q: tuple((pin, active, value if isinstance(value, int) else -1)
                          for pin, active, value in flops[q].async_controls) for q in controlled}
    support = {q: netlist.reset_support([c[0] for c in flops[q].async_controls]
                                       + [c[2] for c in flops[q].async_controls if not isinstance(c[2], int)])
               for q in controlled}
    verdicts = {}

    def violations(source, capture):
        key = (signature[source], signature[capture])
        if key not in verdicts:
            found = []
            variables = support[source] | support[capture]
            for event in events:
                primary, before = event
                for state in netlist.states(variables):
                    pre_memo, post_memo = {}, {}
                    if active(source, before, state, pre_memo):
                        continue
                    if not active(source, before | {primary}, state, post_memo):
                        continue
                    if active(capture, before | {primary}, state, post_memo):
                        continue
                    found.append((event, state))
            verdicts[key] = found
        return verdicts[key]

    def isolator(source, capture, found):
        """A flop of the capture's clock whose value every violating state
        shares, which the event leaves alone and which blocks the path."""
        clock = netlist.clock_key[capture]
        for candidate in sorted(support[source], key=str):
            if candidate not in flops or netlist.clock_key[candidate] != clock:
                continue
            values = {state[candidate] for _, state in found}
            if len(values) != 1:
                continue
            untouched = all(netlist.forced(flops[candidate], e[1] | {e[0]}, s, {}) is None for e, s in found)
            value = values.pop()
            if untouched and not netlist.tainted(capture, source, {candidate: value}):
                return candidate, value
        return None

    def synchronizer(source, capture):
        flop = flops[capture]
        if flop.d != source or flop.enable or flop.sync_reset:
            return False
        return netlist.feeds_data_only(capture, netlist.clock_key[capture])

    visit = netlist.fanin_sources(controlled)
    index = {i: q for i, q in enumerate(controlled)}
    crossings = defaultdict(lambda: {"bits": set(), "sources": set(), "events": set(), "kind": ""})
    exempt = defaultdict(set)
    synchronized = defaultdict(set)

    for capture in controlled:
        reach = 0
        for bit in flops[capture].next_inputs():
            reach |= visit(bit)
        while reach:
            low = reach & -reach
            source = index[low.bit_length() - 1]
            reach ^= low
            if source == capture:
                continue
            found = violations(source, capture)
            if not found:
                continue
            pair = (netlist.register(source), netlist.register(capture))
            same_clock = netlist.clock_key[source] == netlist.clock_key[capture]
            if synchronizer(source, capture):
                synchronized[pair].add(capture)
                continue
            if not same_clock:
                kind = "between clocks"
            else:
                isolation = isolator(source, capture, found)
                if isolation:
                    exempt[f"isolated by {netlist.bit_label(isolation[0])} at {isolation[1]}"].add(pair)
                    continue
                kind = "same clock"
            entry = crossings[pair]
            entry["bits"].add(netlist.bit_label(capture))
            entry["sources"].add(netlist.bit_label(source))
            entry["events"].update(describe(e, primaries) for e, _ in found)
            entry["kind"] = kind
            entry["clock"] = netlist.net_name(netlist.clock_key[capture])

    # A reset can move several bits of a Gray bus at once, which their
    # synchronizer does not keep in order, so a wide one is noted apart
    for pair, bits in synchronized.items():
        exempt["synchronizer" if len(bits) == 1 else
               "synchronizer of several bits, whose value may be incoherent for a cycle"].add(pair)

    unjudged = 0
    for q, flop in flops.items():
        if not flop.async_controls and any(visit(bit) for bit in flop.next_inputs()):
            unjudged += 1
    print(f"RDC flops without a reset fed by flops with one, not judged: {unjudged}")
    for reason, pairs in sorted(exempt.items()):
        for source, capture in sorted(pairs):
            print(f"RDC exempt ({reason}): {source} -> {capture}")
    for (source, capture), entry in sorted(crossings.items()):
        print(f"RDC CROSSING {source} -> {capture} ({entry['kind']}, {entry['clock']}): {'; '.join(sorted(entry['events']))}")
    return len(crossings)


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check")
    parser.add_argument("gates", help="flattened fine-grained netlist, Yosys JSON")
    parser.add_argument("words", help="the same design before techmap, for register names")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, help="primary reset, active low")
    args = parser.parse_args()

    try:
        with open(args.gates) as handle:
            gates = json.load(handle)
        with open(args.words) as handle:
            words = json.load(handle)
        netlist = Netlist(gates, words, args.top, args.reset)
        count = check(netlist)
    except (CheckError, KeyError, OSError, ValueError) as error:
        print(f"RDC FAIL: {type(error).__name__}: {error}")
        return 2
    if count:
        print(f"RDC FAIL: {count} crossings")
        return 1
    print("RDC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
