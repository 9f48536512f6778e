#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write a shift bench for them."""

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}


def read_liberty(path, cells):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
            if match and cell is not None:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell is not None and pin is not None:
                cell.directions.setdefault(pin, match.group(1))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell is not None and pin is not None:
                cell.functions.setdefault(pin, match.group(1).replace(" ", ""))


def tokens_of(path):
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
    return [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def expression(self):
        """A connection as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            value = token.split("'")[1]
            base = value[1].lower() if value[0] in "sS" else value[0].lower()
            digits = value[2:] if value[0] in "sS" else value[1:]
            width = int(token.split("'")[0])
            if base == "b":
                text = digits.replace("_", "").rjust(width, "0")
            else:
                text = bin(int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(width, "0")
            return [f"1'b{bit}" for bit in text[-width:]]
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [("bus", name)]


def parse_netlist(path, modules):
    parser = Parser(tokens_of(path))
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        modules[module.name] = module
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.port_order.append(token.lstrip("\\"))
            parser.take(")")
        parser.take(";")
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                width = parser.range()
                while True:
                    name = parser.take().lstrip("\\")
                    module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if parser.take() == ";":
                        break
                continue
            if keyword == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module.assigns.append((left, right))
                continue
            if keyword.startswith("`"):
                continue
            cell = keyword.lstrip("\\")
            if parser.peek() == "#":
                parser.take("#")
                depth = 0
                while True:
                    token = parser.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            instance = parser.take().lstrip("\\")
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take().lstrip("\\")
                parser.take("(")
                pins[pin] = parser.expression() if parser.peek() != ")" else []
                parser.take(")")
            parser.take(")")
            parser.take(";")
            module.instances[instance] = (cell, pins)


def expand(module, bits):
    result = []
    for bit in bits:
        if isinstance(bit, tuple):
            width = module.widths.get(bit[1])
            if width is None:
                result.append(bit[1])
            else:
                step = -1 if width[0] >= width[1] else 1
                result += [f"{bit[1]}[{index}]" for index in range(width[0], width[1] + step, step)]
        else:
            result.append(bit)
    return result


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    step = -1 if width[0] >= width[1] else 1
    return [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.flop_counts = {}
        self.spare_counts = {}
        self.memo = {}

    def kind(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is None:
            return "unknown"
        pins = cell.directions
        if "SCD" in pins and "SCE" in pins:
            return "scan_flop"
        if "GATE" in pins or "GATE_N" in pins:
            if "D" in pins and "Q" in pins:
                return "latch"
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "")
            if function.strip("()") == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
                return "inverter"
        return "logic"

    def direction(self, cell_name, pin):
        base = pin.split("[")[0]
        if cell_name in self.modules:
            return self.modules[cell_name].ports.get(base, "input")
        cell = self.cells.get(cell_name)
        if cell is None:
            return "input"
        return cell.directions.get(base, "input")

    def index(self, module_name):
        if module_name in self.loads:
            return self.loads[module_name]
        module = self.modules[module_name]
        loads = {}
        outputs = {}
        flops = 0
        spares = 0
        for instance, (cell, pins) in module.instances.items():
            if cell not in self.modules and self.kind(cell) == "scan_flop":
                # spare flops stand apart from the chains, with every input tied
                if instance.lstrip("\\").startswith("spare_"):
                    spares += 1
                else:
                    flops += 1
            for pin, bits in pins.items():
                bits = expand(module, bits)
                if cell in self.modules:
                    names = port_bits(self.modules[cell], pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for name, net in zip(names, bits):
                    if self.direction(cell, name) == "output":
                        outputs.setdefault(instance, []).append((name, net))
                    else:
                        loads.setdefault(net, []).append((instance, name))
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                loads.setdefault(source, []).append(("=", target))
        for instance, (cell, pins) in module.instances.items():
            if cell in self.modules:
                flops += self.scan_flops(cell)
                spares += self.spare_flops(cell)
        self.loads[module_name] = (loads, outputs)
        self.flop_counts[module_name] = flops
        self.spare_counts[module_name] = spares
        return self.loads[module_name]

    def scan_flops(self, module_name):
        self.index(module_name)
        return self.flop_counts[module_name]

    def spare_flops(self, module_name):
        self.index(module_name)
        return self.spare_counts[module_name]

    def output_net(self, module_name, instance, pin):
        loads, outputs = self.index(module_name)
        for name, net in outputs.get(instance, []):
            if name == pin:
                return net
        return None

    def next_stops(self, module_name, net, inverted):
        """Scan endpoints reached from a net through buffers, inverters and assigns."""
        module = self.modules[module_name]
        loads, outputs = self.index(module_name)
        stops = []
        seen = {net}
        queue = deque([(net, inverted)])
        while queue:
            current, parity = queue.popleft()
            base = current.split("[")[0]
            if module.ports.get(base) == "output" and base.startswith("scan_out"):
                stops.append(("port", current, parity))
            for instance, pin in loads.get(current, []):
                if instance == "=":
                    if pin not in seen:
                        seen.add(pin)
                        queue.append((pin, parity))
                    continue
                cell = module.instances[instance][0]
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("sub", (instance, pin), parity))
                    continue
                kind = self.kind(cell)
                if kind == "scan_flop" and pin == "SCD":
                    stops.append(("flop", instance, parity))
                elif kind == "latch" and pin == "D":
                    stops.append(("latch", instance, parity))
                elif kind in ("buffer", "inverter"):
                    for name, output in outputs.get(instance, []):
                        if output not in seen:
                            seen.add(output)
                            queue.append((output, parity ^ (kind == "inverter")))
        return stops

    def trace(self, module_name, net, path):
        """Follow a chain from a net to a scan_out port of the module."""
        key = (module_name, net)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        flops = []
        latches = []
        parity = False
        visited = set()
        while True:
            stops = self.next_stops(module_name, net, parity)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                reason = "ends without reaching scan_out" if not stops else f"branches to {len(stops)} scan inputs ({names})"
                raise ValueError(f"{path}{net}: {reason}, after {len(flops)} flops")
            kind, target, parity = stops[0]
            if kind == "port":
                result = (flops, latches, parity, target)
                self.memo[key] = result
                return result
            if kind == "sub":
                instance, pin = target
                cell = module.instances[instance][0]
                inner_flops, inner_latches, inner_parity, end = self.trace(cell, pin, f"{path}{instance}/")
                flops += [f"{instance}/{name}" for name in inner_flops]
                latches += [f"{instance}/{name}" for name in inner_latches]
                parity ^= inner_parity
                net = self.output_net(module_name, instance, end)
                if net is None:
                    raise ValueError(f"{path}{instance}: {end} is not connected")
                continue
            if target in visited:
                raise ValueError(f"{path}{target}: the chain closes on itself")
            visited.add(target)
            cell = module.instances[target][0]
            if kind == "flop":
                flops.append(target)
            else:
                latches.append(target)
            loads, outputs = self.index(module_name)
            outputs_of = dict(outputs.get(target, []))
            if "Q" in outputs_of:
                net = outputs_of["Q"]
            elif "Q_N" in outputs_of:
                net = outputs_of["Q_N"]
                parity = not parity
            else:
                raise ValueError(f"{path}{target}: {cell} has no connected output")


def write_bench(path, top, chains, clock, held, cycles, seed):
    inputs = [name for name in top.port_order if top.ports[name] == "input"]
    outputs = [name for name in top.port_order if top.ports[name] != "input"]
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam real PERIOD = 40.0;")
    lines.append("")
    lines.append("  int length[CHAINS] = '{" + ", ".join(str(len(chain[1])) for chain in chains) + "};")
    lines.append("  bit inverted[CHAINS] = '{" + ", ".join(str(int(chain[3])) for chain in chains) + "};")
    lines.append("  string in_name[CHAINS] = '{" + ", ".join(f'"{chain[0]}"' for chain in chains) + "};")
    lines.append("  string out_name[CHAINS] = '{" + ", ".join(f'"{chain[2]}"' for chain in chains) + "};")
    lines.append("  bit pattern[CHAINS][CYCLES];")
    lines.append("  bit seen[CHAINS][CYCLES];")
    lines.append("")
    for name in inputs + outputs:
        width = top.widths.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{name};")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    connections = [f"    .{name} ({name})" for name in top.port_order]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  int mismatches;")
    lines.append("  int measured;")
    lines.append("  int failed;")
    lines.append("  bit match;")
    lines.append("")
    lines.append("  initial begin")
    for name in inputs:
        lines.append(f"    {name} = '0;")
    for name, value in held.items():
        lines.append(f"    {name} = {value};")
    lines.append(f"    void'($urandom({seed}));")
    lines.append("    foreach (pattern[c, n])")
    lines.append("      pattern[c][n] = 1'($urandom);")
    lines.append("    #(PERIOD);")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain[0]} = pattern[{index}][n];")
    lines.append(f"      #(PERIOD / 2.0);")
    lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #(PERIOD / 4.0);")
    for index, chain in enumerate(chains):
        lines.append(f"      seen[{index}][n] = {chain[2]};")
    lines.append(f"      #(PERIOD / 4.0);")
    lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append("    failed = 0;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      mismatches = 0;")
    lines.append("      for (int n = length[c] - 1; n < CYCLES; n++)")
    lines.append("        if (seen[c][n] != (pattern[c][n - length[c] + 1] ^ inverted[c]))")
    lines.append("          mismatches++;")
    lines.append("      measured = -1;")
    lines.append("      for (int delay = 1; delay <= CYCLES / 2 && measured < 0; delay++) begin")
    lines.append("        match = 1'b1;")
    lines.append("        for (int n = delay - 1; n < CYCLES; n++)")
    lines.append("          if (seen[c][n] != (pattern[c][n - delay + 1] ^ inverted[c]))")
    lines.append("            match = 1'b0;")
    lines.append("        if (match)")
    lines.append("          measured = delay;")
    lines.append("      end")
    lines.append("      if (mismatches != 0)")
    lines.append("        failed++;")
    lines.append('      $display("chain %0d %s -> %s: traced %0d flops, shift length %0d, %0d of %0d bits wrong: %s", c, '
                 'in_name[c], out_name[c], length[c], measured, mismatches, CYCLES - length[c] + 1, '
                 'mismatches == 0 ? "PASS" : "FAIL");')
    lines.append("    end")
    lines.append('    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input during shift")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        print(f"scan: module {arguments.top} not found in {' '.join(arguments.netlist)}")
        return 1
    design = Design(modules, cells)
    top = modules[arguments.top]

    errors = []
    for name in ("scan_in", "scan_out"):
        width = top.widths.get(name)
        count = 0 if name not in top.ports else (abs(width[0] - width[1]) + 1 if width else 1)
        if count != arguments.chains:
            errors.append(f"{arguments.top} has {count} {name} ports, {arguments.chains} chains expected")

    chains = []
    on_chains = set()
    report = []
    for index in range(arguments.chains):
        start = f"scan_in[{index}]" if top.widths.get("scan_in") else "scan_in"
        try:
            flops, latches, inverted, end = design.trace(arguments.top, start, "")
        except ValueError as error:
            errors.append(f"chain {index} from {start}: {error}")
            report.append(f"chain {index} {start}: not traced: {error}")
            continue
        expected = f"scan_out[{index}]" if top.widths.get("scan_out") else "scan_out"
        if end != expected:
            errors.append(f"chain {index} from {start} ends at {end}, not at {expected}")
        overlap = on_chains.intersection(flops)
        if overlap:
            errors.append(f"chain {index} shares {len(overlap)} flops with another chain")
        on_chains.update(flops)
        chains.append((start, flops, end, inverted))
        report.append(f"chain {index} {start} -> {end}: {len(flops)} flops, {len(latches)} latches"
                      f"{', inverted' if inverted else ''}")

    scan_flops = design.scan_flops(arguments.top)
    logic_on_chains = [name for name in on_chains if not name.split("/")[-1].lstrip("\\").startswith("spare_")]
    report.append(f"scan flops in the netlist {scan_flops}, on chains {len(logic_on_chains)}, "
                  f"spare flops {design.spare_flops(arguments.top)} (counted apart)")
    if len(logic_on_chains) != scan_flops:
        errors.append(f"{scan_flops - len(logic_on_chains)} scan flops are on no chain")

    with open(arguments.report, "w") as handle:
        for line in report:
            handle.write(line + "\n")
        for chain_index, chain in enumerate(chains):
            handle.write(f"\nchain {chain_index} order, scan_in first\n")
            for name in chain[1]:
                handle.write(f"  {name}\n")
    for line in report:
        print(f"scan: {line}")
    for error in errors:
        print(f"scan: ERROR {error}")
    if errors:
        return 1

    held = {}
    for item in arguments.hold:
        name, value = item.split("=", 1)
        if name not in top.ports:
            print(f"scan: ERROR {arguments.top} has no input {name}")
            return 1
        held[name] = value
    cycles = 2 * max(len(chain[1]) for chain in chains) + 32
    write_bench(arguments.bench, top, chains, arguments.clock, held, cycles, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
