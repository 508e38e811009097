#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_TO_Q_NS = 0.2
TIMEOUT_S = 1800

REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

# design ports that the wrapper ties to the bench's clock and reset
CLOCKS = {"clk", "apb_clk"}
RESETS = {"rst_n", "apb_rst_n"}


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def bit_names(pin, vector, count):
    if vector is None:
        return [pin] if count == 1 else None
    msb, lsb = vector
    if abs(msb - lsb) + 1 != count:
        return None
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


# Read module ports from a cell or memory model, skipping everything else.
def library_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            found = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                           match.group(2)):
                direction, msb, lsb, names = declaration.groups()
                vector = (int(msb), int(lsb)) if msb is not None else None
                for name in names.replace(",", " ").split():
                    if name not in ("wire", "reg", "logic"):
                        found[name] = (direction, vector)
            ports[match.group(1)] = found
    return ports


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"{self.path}: expected {expected or 'a token'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = digits.rjust(int(width), "0")
            else:
                bits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b").rjust(int(width), "0")
            return [f"constant {bit}" for bit in bits[-int(width):]]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.port_bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                vector = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    vector = (msb, lsb)
                while True:
                    name = self.take()
                    if vector is not None:
                        module.vectors[name] = vector
                    if token != "wire":
                        module.ports[name] = (token, vector)
                        module.port_order.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ChainError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    raise ChainError(f"{self.path}: {module.name} sets parameters of a {token}")
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


class Design:
    def __init__(self, netlists, libraries):
        self.modules = {}
        for path in netlists:
            self.modules.update(Parser(Path(path).read_text(), path).modules())
        self.library = library_ports(libraries)
        self.chains = {}
        for module in self.modules.values():
            self.connect(module)

    def cell_ports(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.library:
            return self.library[cell]
        raise ChainError(f"no model gives the ports of {cell}")

    # Map every net to the pins that read it, and every instance pin to its net.
    def connect(self, module):
        module.loads = defaultdict(list)
        module.drivers = {}
        module.aliases = defaultdict(list)
        module.flops = []
        for driven, driver in module.assigns:
            module.aliases[driver].append(driven)
            module.drivers[driven] = driver
        for instance in module.instances:
            ports = self.cell_ports(instance.cell)
            instance.bits = {}
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if pin not in ports:
                    raise ChainError(f"{module.name}: {instance.cell} has no pin {pin}")
                direction, vector = ports[pin]
                names = bit_names(pin, vector, len(nets))
                if names is None:
                    raise ChainError(f"{module.name}: {instance.name} connects {len(nets)} bits to {pin}")
                for name, net in zip(names, nets):
                    instance.bits[name] = net
                    if direction == "input":
                        module.loads[net].append((instance, name))
                    else:
                        module.drivers[net] = instance
            if FLOP.match(instance.cell):
                module.flops.append(instance)

    # Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches.
    def successors(self, module, net, inverted):
        found = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for alias in module.aliases.get(net, []):
                queue.append((alias, inverted))
            if net.startswith("scan_out") and module.ports.get(net.split("[")[0], ("",))[0] == "output":
                found.append(("port", net, None, inverted))
            for instance, pin in module.loads.get(net, []):
                if pin == "A" and REPEATER.match(instance.cell):
                    queue.append((instance.bits.get("X"), inverted))
                elif pin == "A" and INVERTER.match(instance.cell):
                    queue.append((instance.bits.get("Y"), not inverted))
                elif pin == "SCD":
                    found.append(("flop", instance, pin, inverted))
                elif instance.cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, pin, inverted))
        return found

    # Trace a clock pin's net back through buffers, inverters and clock gates to the port that drives it.
    def clock_port(self, module, net):
        for _ in range(len(module.instances) + 1):
            if net is None:
                return "nothing"
            if net in module.ports or net.split("[")[0] in module.ports:
                return net
            driver = module.drivers.get(net)
            if isinstance(driver, str):
                net = driver
            elif driver is not None and (REPEATER.match(driver.cell) or INVERTER.match(driver.cell)):
                net = driver.bits.get("A")
            elif driver is not None and GATE.match(driver.cell):
                net = driver.bits.get("CLK")
            else:
                return f"{driver.cell if driver else 'nothing'} ({net})"
        return f"a loop ({net})"

    # Walk one chain from a scan input of a module to its scan output.
    def chain(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = start
        inverted = False
        flops = []
        blocks = []
        clocks = set()
        length = 0
        visited = set()
        while True:
            found = self.successors(module, net, inverted)
            if len(found) != 1:
                last = flops[-1].name if flops else start
                targets = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _, _ in found) or "nothing"
                raise ChainError(f"{module_name}: the chain from {start} reaches {targets} after {length} flops "
                                 f"(last {last})")
            kind, item, pin, inverted = found[0]
            if kind == "port":
                result = {"start": start, "end": item, "length": length, "inverted": inverted,
                          "flops": flops, "blocks": blocks, "clocks": clocks}
                self.chains[key] = result
                return result
            if kind == "flop":
                if item.name in visited:
                    raise ChainError(f"{module_name}: the chain from {start} loops at {item.name}")
                visited.add(item.name)
                flops.append(item)
                clocks.add(self.clock_port(module, item.bits.get("CLK")))
                length += 1
                net = item.bits.get("Q")
            else:
                inner = self.chain(item.cell, pin)
                blocks.append((item.name, pin, inner))
                clocks.update(self.clock_port(module, item.bits.get(port)) for port in inner["clocks"])
                length += inner["length"]
                inverted = inverted != inner["inverted"]
                net = item.bits.get(inner["end"])
            if net is None:
                raise ChainError(f"{module_name}: the chain from {start} stops at an open output after {length} flops")

    # Keep the cells that shifting depends on: flops, clock gates, and the cones of every pin but a
    # flop's D and a clock gate's GATE, which are left open so that they read as X.
    def shift_cells(self, module_name, whole):
        module = self.modules[module_name]
        if whole:
            return list(module.instances)
        if hasattr(module, "pruned"):
            return module.pruned
        live = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                kept = self.shift_cells(instance.cell, whole)
                used = {net for inner in kept for net in inner.bits.values()}
                live[instance.name] = {pin for pin in instance.bits if pin in used or pin.startswith("scan_out")}
        kept = {}
        nets = []
        for instance in module.instances:
            if FLOP.match(instance.cell) or GATE.match(instance.cell) or instance.name in live:
                kept[id(instance)] = instance
                for pin, net in instance.bits.items():
                    if pin in ("D", "GATE") or module.drivers.get(net) is instance:
                        continue
                    if instance.name in live and pin not in live[instance.name]:
                        continue
                    nets.append(net)
        nets += [bit for name, (direction, _) in module.ports.items() if direction == "output" and
                 name.startswith("scan_out") for bit in module.port_bits(name)]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = module.drivers.get(net)
            if isinstance(driver, str):
                nets.append(driver)
                continue
            if driver is None or id(driver) in kept:
                continue
            kept[id(driver)] = driver
            nets += [bit for pin, bit in driver.bits.items() if module.drivers.get(bit) is not driver]
        module.pruned = [instance for instance in module.instances if id(instance) in kept]
        return module.pruned

    # Write the kept cells of every module below the top. Every flop drives its Q through a delay,
    # because with zero delay Icarus can clock a flop behind a clock gate or buffer after its
    # neighbour's output has already changed.
    def write_shift_netlist(self, path, top, whole):
        written = []
        order = [top]
        while order:
            name = order.pop()
            if name in written:
                continue
            written.append(name)
            order += [instance.cell for instance in self.modules[name].instances if instance.cell in self.modules]
        counts = {}
        renamed = {}
        with open(path, "w") as out:
            for name in written:
                module = self.modules[name]
                cells = self.shift_cells(name, whole)
                counts[name] = (len(module.instances), len(cells))
                out.write(f"module {name} ({', '.join(module.port_order)});\n")
                declared = set()
                for port in module.port_order:
                    direction, vector = module.ports[port]
                    width = f" [{vector[0]}:{vector[1]}]" if vector else ""
                    out.write(f" {direction}{width} {verilog_name(port)};\n")
                    declared.update(module.port_bits(port))
                lines = []
                delays = []
                net_names = {net for instance in module.instances for net in instance.bits.values()}
                for instance in cells:
                    pins = []
                    for pin, nets in instance.pins.items():
                        if FLOP.match(instance.cell) and pin in ("Q", "Q_N") and nets:
                            delayed = f"{pin.lower()}_delay_{len(delays)}"
                            delays.append((nets[0], delayed))
                            nets = [delayed]
                        clocked = FLOP.match(instance.cell) or GATE.match(instance.cell)
                        if not whole and clocked and pin in ("D", "GATE"):
                            nets = []
                        pins.append(f".{pin}({bits_text(nets)})")
                        for net in nets:
                            if net not in declared and not net.startswith("constant"):
                                out.write(wire_declaration(module, net, declared))
                    # Rename an instance that shares its name with a net, which Verilog does not allow.
                    name = instance.name
                    if name in net_names:
                        name = f"{name}_cell"
                        renamed[module.name] = renamed.get(module.name, 0) + 1
                    lines.append(f" {instance.cell} {verilog_name(name)} ({', '.join(pins)});\n")
                for net, delayed in delays:
                    lines.append(f" assign #{CLOCK_TO_Q_NS} {verilog_name(net)} = {delayed};\n")
                for driven, driver in module.assigns:
                    lines.append(f" assign {verilog_name(driven)} = {verilog_name(driver)};\n")
                out.writelines(lines)
                out.write("endmodule\n\n")
        for name, count in renamed.items():
            print(f"{name}: {count} instances share their name with a net, renamed *_cell for Icarus")
        return counts


def wire_declaration(module, net, declared):
    base = net.split("[")[0]
    if not net.startswith("\\") and base in module.vectors:
        declared.update(module.port_bits(base))
        msb, lsb = module.vectors[base]
        return f" wire [{msb}:{lsb}] {base};\n"
    declared.add(net)
    return f" wire {verilog_name(net)};\n"


def verilog_name(net):
    if net.startswith("constant "):
        return f"1'b{net[-1]}"
    return f"{net} " if net.startswith("\\") else net


def bits_text(nets):
    if len(nets) == 1:
        return verilog_name(nets[0])
    return "{" + ", ".join(verilog_name(net) for net in nets) + "}" if nets else ""


def write_wrapper(path, module):
    lines = ["// Scan wrapper, written by scan_sim.py",
             "module scan_dut (",
             "  input  clock,",
             "  input  reset_n,",
             "  input  scan_en,",
             "  input  test_mode,",
             f"  input  [{len(module.port_bits('scan_in')) - 1}:0] scan_in,",
             f"  output [{len(module.port_bits('scan_out')) - 1}:0] scan_out",
             ");",
             "",
             f"  {module.name} u_design ("]
    connections = []
    for name in module.port_order:
        direction, vector = module.ports[name]
        if name in CLOCKS:
            connections.append(f"    .{name}(clock)")
        elif name in RESETS:
            connections.append(f"    .{name}(reset_n)")
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched netlist.")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, once for each level")
    parser.add_argument("--work", required=True, help="folder for the bench's files and logs")
    parser.add_argument("--test-mode", type=int, default=1, choices=(0, 1))
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only those that shifting uses")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        sys.exit("scan_sim: PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    memories = kit / "sg13g2_sram" / "verilog"
    for path in arguments.netlist + cells:
        if not Path(path).is_file():
            sys.exit(f"scan_sim: FAIL, missing {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # read the netlists and the models of the macros that they use
    print(f"Reading {' '.join(arguments.netlist)}", flush=True)
    text = "".join(Path(path).read_text() for path in arguments.netlist)
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    macro_models = [memories / f"{macro}.v" for macro in macros]
    if macros:
        macro_models += [memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                         memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    try:
        design = Design(arguments.netlist, cells + macro_models)
        if arguments.top not in design.modules:
            raise ChainError(f"no module {arguments.top} in the netlists")
        top = design.modules[arguments.top]
        starts = top.port_bits("scan_in")
        starts.sort(key=lambda name: int(name.split("[")[1][:-1]) if "[" in name else 0)
        chains = [design.chain(arguments.top, start) for start in starts]
    except ChainError as error:
        print(f"scan_sim: FAIL, {error}")
        return 1

    # list the chains, and check their ends and every flop
    problems = []
    print(f"{'Chain':<8}{'From':<14}{'To':<14}{'Flops':>7}  {'Clock':<10}Through")
    for index, chain in enumerate(chains):
        through = ", ".join(f"{name} {pin} ({inner['length']})" for name, pin, inner in chain["blocks"]) or "-"
        clock = " ".join(sorted(chain["clocks"]))
        print(f"{index:<8}{chain['start']:<14}{chain['end']:<14}{chain['length']:>7}  {clock:<10}{through}"
              f"{'  inverted' if chain['inverted'] else ''}")
        if chain["end"] != chain["start"].replace("scan_in", "scan_out"):
            problems.append(f"chain {index} leaves at {chain['end']}")

        # Chain 2j+k passes chain k of lane j. Chains 8 and 9 are the top's clk chains, 10 its apb_clk chain.
        expected_clock = "apb_clk" if arguments.top == "aw_top" and index == 10 else "clk"
        if chain["clocks"] != {expected_clock}:
            problems.append(f"chain {index} is clocked by {clock}, expected {expected_clock}")
        if arguments.top == "aw_top":
            expected = [(f"u_lane{index // 2}", f"scan_in[{index % 2}]")] if index < 8 else []
            if [(name, pin) for name, pin, _ in chain["blocks"]] != expected:
                problems.append(f"chain {index} passes {through}, expected {expected or 'no lane'}")
    for name, module in design.modules.items():
        on_chains = {flop.name for (owner, _), chain in design.chains.items() if owner == name for flop in chain["flops"]}
        scan = [flop for flop in module.flops if "SCD" in flop.bits]
        missed = [flop.name for flop in module.flops if flop.name not in on_chains]
        print(f"{name}: {len(module.flops)} flops, {len(scan)} with scan, {len(module.flops) - len(missed)} on chains")
        if missed:
            problems.append(f"{name}: {len(missed)} flops on no chain, for example {', '.join(missed[:3])}")
    for problem in problems:
        print(f"scan_sim: {problem}")
    if problems:
        print("scan_sim: FAIL")
        return 1

    # write the shift netlist, its wrapper and the chain list
    counts = design.write_shift_netlist(work / "shift_netlist.v", arguments.top, arguments.whole)
    for name, (total, kept) in counts.items():
        print(f"{name}: {kept} of {total} cells simulated" + ("" if arguments.whole else
              ", logic that only feeds a D or GATE pin left out and those pins open (X)"))
    write_wrapper(work / "scan_dut.sv", top)
    (work / "chains.txt").write_text("".join(f"{chain['length']} {int(chain['inverted'])}\n" for chain in chains))

    # compile
    started = time.monotonic()
    binary = work / "scan.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-Pscan_tb.CHAINS={len(chains)}", "-s", "scan_tb",
               "-o", str(binary), str(HERE / "scan_tb.sv"), str(work / "scan_dut.sv"),
               str(work / "shift_netlist.v"), *map(str, cells + macro_models)]
    print(f"Compiling {len(chains)} chains with Icarus", flush=True)
    with open(work / "compile.log", "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        errors = [line for line in Path(work / "compile.log").read_text().splitlines() if "sorry" not in line]
        print("\n".join(errors[:20]))
        print(f"scan_sim: FAIL, iverilog exit code {compiled.returncode}")
        return 1
    compile_seconds = time.monotonic() - started

    # run, printing the bench's lines
    started = time.monotonic()
    command = ["timeout", str(TIMEOUT_S), "vvp", "-n", str(binary), f"+chains={work / 'chains.txt'}",
               f"+test_mode={arguments.test_mode}"]
    verdict = ""
    with open(work / "run.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.startswith("SCAN "):
                verdict = line.strip()
        process.wait()
    run_seconds = time.monotonic() - started
    print(f"Run time: {compile_seconds:.1f} s to compile, {run_seconds:.1f} s to shift")

    if process.returncode != 0 or verdict != "SCAN PASS":
        reason = f", no end within {TIMEOUT_S} s" if process.returncode == 124 else ""
        print(f"scan_sim: FAIL, {arguments.top} in test_mode={arguments.test_mode}{reason}")
        return 1
    print(f"scan_sim: PASS, {arguments.top}, {len(chains)} chains of "
          f"{' '.join(str(chain['length']) for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
