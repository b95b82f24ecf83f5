#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation
# ----------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SEQUENTIAL_MODELS = os.path.join(HERE, "asap7_sequential.v")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "empty.v")
SRAM_MODELS = ("tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v")

OBSERVED_MINIMUM = 64
SHIFT_PERIOD_NS = 5.0

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HBx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
THRESHOLD_FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L)\b")


# ================================================================
# Netlist reader
# ================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.aliases = []
        self.sinks = {}


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(character * 4 if character in "xz?" else format(int(character, 16), "04b")
                       for character in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Reader:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError("expected %s, found %s" % (expected, token))
        self.position += 1
        return token

    def range_or_none(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        """Bits of one connection or assign operand, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return ["%s[%d]" % (token, index) for index in bit_range(msb, lsb)]
            self.take("]")
            return ["%s[%d]" % (token, msb)]
        declared = module.ranges.get(token)
        if declared is None:
            return [token]
        return ["%s[%d]" % (token, index) for index in bit_range(*declared)]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens_of(handle.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_module(reader, module):
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.port_order.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.take()
        if token == "endmodule":
            break

        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            if reader.peek() in ("wire", "reg", "logic"):
                reader.take()
            declared = reader.range_or_none()
            while True:
                name = reader.take()
                if declared is not None:
                    module.ranges[name] = declared
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                separator = reader.take()
                if separator == ";":
                    break
            continue

        if token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            for target, source in zip(left, right):
                module.aliases.append((target, source))
            continue

        # cell or module instance
        kind = token
        if reader.peek() == "#":
            reader.take("#")
            depth = 0
            while True:
                item = reader.take()
                depth += (item == "(") - (item == ")")
                if depth == 0:
                    break
        name = reader.take()
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            if reader.take() == ",":
                continue
            pin = reader.take()
            reader.take("(")
            pins[pin] = reader.expression(module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.cells.append(Cell(kind, name, pins))

    for index, cell in enumerate(module.cells):
        for pin, bits in cell.pins.items():
            for position, bit in enumerate(bits):
                module.sinks.setdefault(bit, []).append((index, pin, position))
    for target, source in module.aliases:
        module.sinks.setdefault(source, []).append((None, target, 0))


def port_bits(module, port):
    declared = module.ranges.get(port)
    if declared is None:
        return [port]
    return ["%s[%d]" % (port, index) for index in bit_range(*declared)]


# ================================================================
# Chain trace
# ================================================================

class TraceError(Exception):
    pass


def cell_kind(cell, modules):
    base = THRESHOLD_FLAVOUR.sub("_ASAP7_75t_R", cell.kind)
    if cell.kind in modules:
        return "module"
    if SCAN_FLOP.match(base):
        return "scan"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    return "other"


def next_stops(module, modules, bit):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.split("[")[0] == "scan_out" and module.directions.get("scan_out") == "output":
            stops.append(("port", net, inversion))
        for index, pin, position in module.sinks.get(net, []):
            if index is None:
                pending.append((pin, inversion))
                continue
            cell = module.cells[index]
            kind = cell_kind(cell, modules)
            if kind == "scan" and pin == "SI":
                stops.append(("flop", cell, inversion))
            elif kind in ("buffer", "inverter") and pin == "A":
                pending.append((cell.pins["Y"][0], inversion ^ (kind == "inverter")))
            elif kind == "module" and pin.startswith("scan_in"):
                stops.append(("enter", (cell, pin, position), inversion))
    return stops


def trace_chain(module, modules, start, prefix=""):
    """Flops from an input port bit to an output port bit, with the inversions."""
    flops = []
    members = set()
    inversion = 0
    net = start
    while True:
        stops = next_stops(module, modules, net)
        if not stops:
            raise TraceError("net %s%s drives no scan input after %d flops" % (prefix, net, len(flops)))
        if len(stops) > 1:
            raise TraceError("net %s%s reaches %d scan inputs or ports after %d flops"
                             % (prefix, net, len(stops), len(flops)))
        kind, stop, stage_inversion = stops[0]
        inversion ^= stage_inversion

        if kind == "port":
            return flops, inversion, stop

        if kind == "flop":
            if stop.name in members:
                raise TraceError("chain loops at %s%s" % (prefix, stop.name))
            members.add(stop.name)
            flops.append(prefix + stop.name)
            output = "QN" if "QN" in stop.pins else "Q"
            if not stop.pins.get(output):
                raise TraceError("scan flop %s%s has no output" % (prefix, stop.name))
            inversion ^= output == "QN"
            net = stop.pins[output][0]
            continue

        cell, pin, position = stop
        inner = modules[cell.kind]
        inner_start = port_bits(inner, pin)[position]
        inner_flops, inner_inversion, inner_end = trace_chain(inner, modules, inner_start, prefix + cell.name + "/")
        flops += inner_flops
        inversion ^= inner_inversion
        end_port = inner_end.split("[")[0]
        end_bits = port_bits(inner, end_port)
        net = cell.pins[end_port][end_bits.index(inner_end)]


def count_flops(module, modules):
    scan = 0
    plain = 0
    for cell in module.cells:
        kind = cell_kind(cell, modules)
        if kind == "module":
            inner_scan, inner_plain = count_flops(modules[cell.kind], modules)
            scan += inner_scan
            plain += inner_plain
        elif kind == "scan":
            scan += 1
        elif PLAIN_FLOP.match(THRESHOLD_FLAVOUR.sub("_ASAP7_75t_R", cell.kind)):
            plain += 1
    return scan, plain


def enters_instance(module, modules, start):
    return any(stop[0] == "enter" for stop in next_stops(module, modules, start))


# ================================================================
# Flow report
# ================================================================

# The flow logs "scan chains: L0 L1 ... flops" for the chains that it
# stitched at its own level, in the order of their scan_in bits.
def flow_lengths(path):
    if not path or not os.path.exists(path):
        return None
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"scan chains:\s*([\d\s]+)", line)
            if match:
                found = [int(value) for value in match.group(1).split()]
    return found


# ================================================================
# Broken copy for the self-test
# ================================================================

def cut_chain(paths, flop, directory):
    """Copy the netlists with the scan input of one flop tied low."""
    name = flop.split("/")[-1]
    copies = []
    cut = False
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        pattern = re.compile(r"(\s\\?%s\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))" % re.escape(name), re.S)
        if not cut:
            text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
            cut = count == 1
        copy = os.path.join(directory, "cut_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if not cut:
        raise TraceError("no SI connection of %s to cut" % flop)
    return copies


# ================================================================
# Shift simulation
# ================================================================

BENCH = """// scan_shift_tb.sv, written by tests/scan_shift/scan_shift.py
`timescale 1ns / 10ps

module scan_shift_tb;

  reg              clk = 1'b0;
  reg  [{msb}:0]   scan_in = '0;
  wire [{msb}:0]   scan_out;
  reg  [{msb}:0]   pattern [0:{last}];
  integer          cycle;
  integer          observed;

  {top} dut (
{connections}
  );

  always #({half}) clk = ~clk;

  initial begin
    $readmemb("{pattern}", pattern);
    observed = $fopen("{observed}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(observed);
    $finish;
  end

endmodule
"""


def write_bench(module, width, cycles, directory):
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        size = len(port_bits(module, port))
        if port == "clk":
            value = "clk"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "%d'b0" % size
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    path = os.path.join(directory, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(BENCH.format(msb=width - 1, last=cycles - 1, top=module.name,
                                  connections=",\n".join(connections), half=SHIFT_PERIOD_NS / 2,
                                  pattern=os.path.join(directory, "pattern.txt"),
                                  observed=os.path.join(directory, "observed.txt")))
    return path


def simulate(netlists, module, width, cycles, seed, directory):
    # Only RVT cells have Verilog models; the other flavours have the same function.
    # Netlists of two levels may share a file name, so each copy is numbered.
    copies = []
    for index, path in enumerate(netlists):
        with open(path) as handle:
            text = THRESHOLD_FLAVOUR.sub("_ASAP7_75t_R", handle.read())
        copy = os.path.join(directory, "sim_%d_%s" % (index, os.path.basename(path)))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)

    generators = [random.Random(seed * 1000 + chain) for chain in range(width)]
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    with open(os.path.join(directory, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    bench = write_bench(module, width, cycles, directory)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    sources = [bench, SEQUENTIAL_MODELS] + [os.path.join(kit, name) for name in KIT_MODELS] \
        + list(SRAM_MODELS) + copies
    for source in sources:
        if not os.path.exists(source):
            raise TraceError("missing simulation source %s" % source)

    image = os.path.join(directory, "scan_shift.vvp")
    log = os.path.join(directory, "iverilog.log")
    start = time.time()
    with open(log, "w") as handle:
        build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
                               stdout=handle, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        raise TraceError("iverilog failed, see %s" % log)
    built = time.time()
    with open(os.path.join(directory, "vvp.log"), "w") as handle:
        run = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        raise TraceError("vvp failed, see %s" % os.path.join(directory, "vvp.log"))
    print("simulation: %d cycles, %.0f s to build, %.0f s to run" % (cycles, built - start, time.time() - built))

    with open(os.path.join(directory, "observed.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise TraceError("the bench recorded %d of %d cycles" % (len(lines), cycles))
    observed = [[line[width - 1 - chain] for line in lines] for chain in range(width)]
    return patterns, observed


def shifts_seen(pattern, observed):
    """Every (length, inverted) at which scan_out repeats scan_in over at least OBSERVED_MINIMUM cycles."""
    matches = []
    cycles = len(pattern)
    for length in range(0, cycles - OBSERVED_MINIMUM + 1):
        for inverted in (0, 1):
            if all(observed[cycle] == str(pattern[cycle - length] ^ inverted) for cycle in range(length, cycles)):
                matches.append((length, inverted))
    return matches


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-report", default="")
    parser.add_argument("--cut", type=int, default=None, help="tie the SI of the middle flop of this chain low first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    failures = []

    # Read and trace
    missing = [path for path in options.netlists if not os.path.exists(path)]
    if missing:
        print("SCAN FAIL: no netlist %s" % " ".join(missing))
        return 1
    modules = read_netlists(options.netlists)
    if options.top not in modules:
        print("SCAN FAIL: module %s is not in %s" % (options.top, " ".join(options.netlists)))
        return 1
    if options.cut is not None:
        flops, _, _ = trace_chain(modules[options.top], modules, port_bits(modules[options.top], "scan_in")[-1 - options.cut])
        victim = flops[len(flops) // 2]
        print("cut: scan input of %s tied low, flop %d of %d in chain %d" % (victim, len(flops) // 2 + 1, len(flops), options.cut))
        options.netlists = cut_chain(options.netlists, victim, options.build)
        modules = read_netlists(options.netlists)
    top = modules[options.top]

    inputs = port_bits(top, "scan_in")[::-1]
    outputs = port_bits(top, "scan_out")[::-1]
    width = len(inputs)
    if width == 0 or len(outputs) != width:
        print("SCAN FAIL: %s has %d scan inputs and %d scan outputs" % (top.name, width, len(outputs)))
        return 1

    traced = []
    own_chains = []
    chained = 0
    for chain in range(width):
        try:
            flops, inversion, end = trace_chain(top, modules, inputs[chain])
            if end != outputs[chain]:
                raise TraceError("chain ends at %s" % end)
            if not flops:
                raise TraceError("no flops between %s and %s" % (inputs[chain], end))
            traced.append((len(flops), inversion))
            chained += len(flops)
        except TraceError as error:
            traced.append(None)
            failures.append("chain %d: %s" % (chain, error))
        if not enters_instance(top, modules, inputs[chain]):
            own_chains.append(chain)

    scan_flops, plain_flops = count_flops(top, modules)
    print("netlist: %d scan flops, %d on traced chains, %d flops or latches without scan" % (scan_flops, chained, plain_flops))
    if all(entry is not None for entry in traced) and chained != scan_flops:
        failures.append("%d scan flops are on no chain" % (scan_flops - chained))

    # Flow's own figures, for the chains stitched at this level
    reported = flow_lengths(options.flow_report)
    expected = {}
    if reported is None:
        print("flow report: none read%s" % (" (%s missing)" % options.flow_report if options.flow_report else ""))
    elif len(reported) != len(own_chains):
        failures.append("flow reports %d chains, the netlist has %d at this level" % (len(reported), len(own_chains)))
    else:
        print("flow report: %s" % options.flow_report)
        expected = dict(zip(own_chains, reported))

    # Shift
    known = [entry[0] for entry in traced if entry is not None] + list(expected.values())
    cycles = (max(known) if known else scan_flops) + OBSERVED_MINIMUM
    try:
        patterns, observed = simulate(options.netlists, top, width, cycles, options.seed, options.build)
    except TraceError as error:
        print("SCAN FAIL: %s" % error)
        return 1

    # Compare
    # An SDFH gives QN, the inverse of SI, so the expected polarity is the
    # parity of the inverting stages counted along the traced chain.
    print("%-5s  %-26s  %8s  %8s  %10s  %6s" % ("chain", "ports", "traced", "flow", "simulated", "result"))
    lengths = []
    for chain in range(width):
        seen = shifts_seen(patterns[chain], observed[chain])
        trace_text = "broken" if traced[chain] is None else \
            "%d%s" % (traced[chain][0], " inv" if traced[chain][1] else "")
        flow_text = str(expected.get(chain, "-"))
        seen_text = ",".join("%d%s" % (length, " inv" if inverted else "") for length, inverted in seen) or "none"
        good = len(seen) == 1 and traced[chain] is not None and seen[0] == traced[chain] \
            and (chain not in expected or expected[chain] == seen[0][0])
        if not seen:
            failures.append("chain %d: scan_out never repeats scan_in" % chain)
        elif not good:
            failures.append("chain %d: shift of %s against trace %s and flow %s" % (chain, seen_text, trace_text, flow_text))
        lengths.append(seen[0][0] if seen else 0)
        print("%-5d  %-26s  %8s  %8s  %10s  %6s" % (chain, "%s -> %s" % (inputs[chain], outputs[chain]),
                                                    trace_text, flow_text, seen_text, "ok" if good else "FAIL"))

    if failures:
        for failure in failures:
            print("  " + failure)
        print("SCAN FAIL: %d problems" % len(failures))
        return 1
    print("SCAN PASS: %d chains, lengths %s" % (width, " ".join(str(length) for length in lengths)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, SyntaxError, KeyError, IndexError, ValueError) as error:
        print("SCAN FAIL: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
