#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
CORE_CHAINS = 15
CORE_CLOCK = "clk"
AXIL_CLOCK = "axil_clk"
SCAN_ENABLE = "scan_en"
RESETS = ("rst_n", "axil_rst_n")
# bits shifted through each chain beyond its length, so the pattern is longer than the chain
EXTRA_BITS = 64
CELL = re.compile(r"^(\w+)_ASAP7_75t_(?:R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# spare flops stay off the chains by plan
SPARE = re.compile(r"^spare_\d{3,}_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.instances = []
        self.assigned = {}
        self.fanout = {}
        self.parse(COMMENT.sub(" ", Path(path).read_text()))
        self.loads = {}
        self.drivers = {}
        for index, (master, _, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if net is None:
                    continue
                self.loads.setdefault(net, []).append((index, pin))
                if self.drives(master, pin):
                    self.drivers[net] = index

    @staticmethod
    def drives(master, pin):
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "Y"
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        return False

    def parse(self, text):
        tokens = TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError("the netlist ends early")
            token = tokens[position]
            if expected is not None and token != expected:
                raise NetlistError(f"expected '{expected}' but found '{token}' at token {position}")
            position += 1
            return token

        def net():
            token = tokens[position]
            if token == ")":
                return None
            if token == "{":
                depth = 0
                while True:
                    token = take()
                    depth += {"{": 1, "}": -1}.get(token, 0)
                    if depth == 0:
                        return "{concatenation}"
            name = take()
            if tokens[position] == "[":
                take("[")
                bit = take()
                take("]")
                name = f"{name}[{bit}]"
            return name

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        take("module")
        self.top = take()
        while take() != ";":
            pass

        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = abs(msb - lsb) + 1
                while True:
                    name = take()
                    if word != "wire":
                        self.ports[name] = (word, width)
                    if take() == ";":
                        break
            elif word == "assign":
                target = net()
                take("=")
                source = net()
                take(";")
                self.assigned[target] = source
                self.fanout.setdefault(source, []).append(target)
            else:
                name = take()
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = net()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances.append((word, name, pins))
        if "module" in tokens[position:]:
            raise NetlistError("the netlist holds more than one module")

    def master(self, index):
        return self.instances[index][0]

    def pin(self, index, name):
        return self.instances[index][2].get(name)

    def follow(self, net):
        """Scan inputs and outputs that a net reaches through buffers and inverters, with the inverters passed."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                reached.append(("port", net, inversions))
            pending.extend((target, inversions) for target in self.fanout.get(net, []))
            for index, pin in self.loads.get(net, []):
                master = self.master(index)
                if pin == "SI" and SCAN_FLOP.match(master):
                    reached.append(("flop", index, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin(index, "Y")
                    if output is not None:
                        pending.append((output, inversions + bool(INVERTER.match(master))))
        return reached

    def clock_of(self, index, memo):
        """The clock port behind a flop, through buffers, inverters and clock gates."""
        net = self.pin(index, "CLK")
        path = []
        while net is not None and net not in memo:
            path.append(net)
            if net in self.ports:
                memo[net] = net
                break
            if net in self.assigned:
                net = self.assigned[net]
                continue
            driver = self.drivers.get(net)
            if driver is None or len(path) > 200:
                memo[net] = None
                break
            net = self.pin(driver, "CLK" if CLOCK_GATE.match(self.master(driver)) else "A")
        found = memo.get(net) if net is not None else None
        for step in path:
            memo[step] = found
        return found


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inverters = 0
        self.end = None
        self.clocks = set()
        self.problem = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        return (self.length + self.inverters) % 2 == 1

    @property
    def clock(self):
        return AXIL_CLOCK if self.number == CORE_CHAINS else CORE_CLOCK


def trace(netlist):
    chains = []
    owner = {}
    memo = {}
    for number in range(CHAINS):
        chain = Chain(number)
        chains.append(chain)
        net = f"scan_in[{number}]"
        while True:
            reached = netlist.follow(net)
            if not reached:
                chain.problem = f"breaks after {chain.length} flops, at net {net}"
                break
            if len(reached) > 1:
                chain.problem = f"forks after {chain.length} flops, at net {net}"
                break
            kind, target, inversions = reached[0]
            chain.inverters += inversions
            if kind == "port":
                chain.end = target
                break
            if target in owner:
                chain.problem = f"reaches {netlist.instances[target][1]} of chain {owner[target]} again"
                break
            owner[target] = number
            chain.flops.append(target)
            chain.clocks.add(netlist.clock_of(target, memo))
            net = netlist.pin(target, "QN")
            if net is None:
                chain.problem = f"{netlist.instances[target][1]} has no QN net"
                break
        if chain.problem is None and chain.end != f"scan_out[{number}]":
            chain.problem = f"ends at {chain.end}"
        if chain.problem is None and chain.clocks != {chain.clock}:
            names = " ".join(sorted(str(clock) for clock in chain.clocks))
            chain.problem = f"holds flops on {names}, not only on {chain.clock}"
    unchained = [name for index, (master, name, _) in enumerate(netlist.instances)
                 if SCAN_FLOP.match(master) and index not in owner]
    spares = [name for name in unchained if SPARE.match(name)]
    stitched = [(owner[index], name) for index, (master, name, _) in enumerate(netlist.instances)
                if index in owner and SPARE.match(name)]
    return chains, [name for name in unchained if not SPARE.match(name)], spares, stitched


def swap_scan_inputs(netlist, chains, swaps, out_path):
    """A copy of the netlist in which two flops of the traced chains trade their SI nets."""
    text = Path(netlist.path).read_text()
    spans = []
    for number, position in swaps:
        if number >= len(chains) or position >= chains[number].length:
            raise NetlistError(f"chain {number} has no flop {position}")
        master, name = netlist.instances[chains[number].flops[position]][:2]
        found = re.search(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", text)
        if found is None:
            raise NetlistError(f"cannot find {name} in the netlist text")
        pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)").search(text, found.end())
        if pin is None:
            raise NetlistError(f"{name} has no SI net")
        spans.append(pin.span(1))
        print(f"swap: flop {position} of chain {number}, {name}, SI on {pin.group(1).strip()}")
    first, second = sorted(spans)
    text = (text[:first[0]] + text[second[0]:second[1]].strip() + " " + text[first[1]:second[0]]
            + text[first[0]:first[1]].strip() + " " + text[second[1]:])
    Path(out_path).write_text(text)


def cell_models(netlist, model_files, out_path):
    """Models of every cell in the netlist, the kit's RVT ones renamed for the other flavours."""
    modules = {}
    primitives = {}
    for path in model_files:
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*primitive\s+(\w+).*?endprimitive", text, re.S | re.M):
            primitives.setdefault(found.group(1), found.group(0).strip())
        for found in re.finditer(r"^\s*module\s+(\w+).*?endmodule", text, re.S | re.M):
            modules.setdefault(found.group(1), found.group(0).strip())

    used = {}
    for master, _, pins in netlist.instances:
        used.setdefault(master, False)
        used[master] |= any(net is not None for net in pins.values())

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    missing = []
    for master, connected in sorted(used.items()):
        found = CELL.match(master)
        if not found:
            continue
        model = f"{found.group(1)}_ASAP7_75t_R"
        if model in modules:
            lines.append(re.sub(rf"\bmodule\s+{model}\b", f"module {master}", modules[model], count=1))
        elif not connected:
            lines.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        raise NetlistError(f"no cell model for {' '.join(missing)}")
    Path(out_path).write_text("\n\n".join(lines) + "\n")
    return sorted(master for master, connected in used.items() if not connected)


TESTBENCH = """`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int EXTRA = {extra};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam bit ON_AXIL [CHAINS] = '{{{on_axil}}};
  localparam bit CHECKED [CHAINS] = '{{{checked}}};
  localparam int LONGEST = {longest};
  localparam int SHIFTS = 2 * LONGEST + EXTRA;

{ports}

  {top} dut (.*);

  bit pattern [CHAINS][SHIFTS];
  int shifts [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int failed;

  // clk at 100 MHz, axil_clk divided by two from it and rising with it
  always #5 clk = ~clk;

  always @(posedge clk) begin
    axil_clk <= ~axil_clk;
  end

  function automatic bit done();
    for (int k = 0; k < CHAINS; k++) begin
      if (CHECKED[k] && shifts[k] < 2 * LENGTH[k] + EXTRA) return 0;
    end
    return 1;
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned state;
      state = 32'h2545f491 ^ (k * 32'h9e3779b9) ^ {seed};
      for (int n = 0; n < SHIFTS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[7];
      end
      scan_in[k] = pattern[k][0];
    end
  end

  // after each edge of a chain's clock, compare scan_out away from the edges and present the next bit
  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (ON_AXIL[k] && !axil_clk) continue;
      shifts[k]++;
      if (CHECKED[k] && shifts[k] >= LENGTH[k] && shifts[k] < 2 * LENGTH[k] + EXTRA) begin
        logic expected;
        expected = pattern[k][shifts[k] - LENGTH[k]] ^ INVERTED[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          wrong[k]++;
          if (wrong[k] <= 3) begin
            $display("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b", k, k, scan_out[k], shifts[k], expected);
          end
        end
      end
      if (shifts[k] < SHIFTS) scan_in[k] = pattern[k][shifts[k]];
    end
  end

  initial begin
    while (!done()) @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      if (!CHECKED[k]) begin
        $display("chain %0d: not traced, so not shifted", k);
        failed++;
        continue;
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", k, LENGTH[k], compared[k], wrong[k]);
      if (wrong[k] != 0 || compared[k] != LENGTH[k] + EXTRA) failed++;
    end
    if (failed != 0) begin
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift passed on every chain");
    end
    $finish;
  end

  initial begin
    #(40ns * SHIFTS + 1us);
    $fatal(1, "scan shift did not finish");
  end

endmodule
"""


def testbench(netlist, chains, seed, out_path):
    ports = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            # the resets stay released, so that only scan_en opens the clock gates
            value = "1'b1" if name == SCAN_ENABLE or name in RESETS else "'0"
            ports.append(f"  logic {vector}{name} = {value};")
        else:
            ports.append(f"  logic {vector}{name};")
    checked = [chain.length > 0 and chain.end is not None for chain in chains]
    Path(out_path).write_text(TESTBENCH.format(
        chains=CHAINS,
        extra=EXTRA_BITS,
        lengths=", ".join(str(chain.length) for chain in chains),
        inverted=", ".join(str(int(chain.inverted)) for chain in chains),
        on_axil=", ".join(str(int(chain.clock == AXIL_CLOCK)) for chain in chains),
        checked=", ".join(str(int(flag)) for flag in checked),
        longest=max(chain.length * (2 if chain.clock == AXIL_CLOCK else 1) for chain in chains),
        seed=seed,
        ports="\n".join(ports),
        top=netlist.top,
    ))


def simulate(command, out, sources, top):
    files = out / "files.f"
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    words = [word.format(files=files, top=top) for word in shlex.split(command)]
    log = out / "sim.log"
    started = time.monotonic()
    status = None
    try:
        with open(log, "w") as output:
            status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
        outcome = f"exit {status}"
    except subprocess.TimeoutExpired:
        outcome = "stopped after 1800 s"
    except OSError as error:
        outcome = f"not started: {error}"
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("chain ") or "scan shift" in line or "rror" in line:
            print(line)
    print(f"simulation: {time.monotonic() - started:.0f} s, {outcome}, log {log}")
    return status == 0 and "scan shift passed on every chain" in text


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", help="the kit's cell models")
    parser.add_argument("--sources", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulate", help="simulator command, with {files} for the file list and {top} for the testbench")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop before the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", help="file naming two flops as CHAIN POSITION lines; "
                                       "their SI nets are exchanged in a copy of the netlist, which is checked instead")
    args = parser.parse_args()
    if not args.trace_only and not (args.cells and args.simulate):
        parser.error("--cells and --simulate are needed unless --trace-only is given")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        netlist = Netlist(args.netlist)
        chains, unchained, spares, stitched = trace(netlist)
        if args.swap:
            swaps = [tuple(int(word) for word in line.split()[:2]) for line in Path(args.swap).read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
            if len(swaps) != 2:
                raise NetlistError(f"{args.swap} must name exactly two flops")
            copy = out / "swapped.v"
            swap_scan_inputs(netlist, chains, swaps, copy)
            netlist = Netlist(copy)
            chains, unchained, spares, stitched = trace(netlist)
        if not args.trace_only:
            empty = cell_models(netlist, args.cells, out / "cells.v")
            testbench(netlist, chains, args.seed, out / "scan_shift_tb.sv")
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan_shift: cannot prepare the simulation: {error}")
        sys.exit(2)
    print(f"netlist {netlist.path}: {len(netlist.instances)} cells, read and traced in {time.monotonic() - started:.0f} s")
    if not args.trace_only and empty:
        print(f"cells without pins, modelled empty: {' '.join(empty)}")

    print(f"{'chain':>5}  {'clock':8}  {'flops':>5}  {'inverters':>9}  scan_out")
    for chain in chains:
        polarity = "inverted" if chain.inverted else "true"
        print(f"{chain.number:5d}  {chain.clock:8}  {chain.length:5d}  {chain.inverters:9d}  {polarity}")
    problems = [f"chain {chain.number} {chain.problem}" for chain in chains if chain.problem]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    problems += [f"spare flop {name} is on chain {number}" for number, name in stitched]
    print(f"spare flops skipped: {len(spares)}, on no chain by plan")
    for problem in problems:
        print(f"scan_shift: {problem}")
    if args.trace_only:
        if problems:
            print("scan_shift: FAILED")
            sys.exit(1)
        print("scan_shift: every chain traced, not shifted")
        return

    passed = simulate(args.simulate, out, [out / "cells.v", *args.sources, netlist.path, out / "scan_shift_tb.sv"],
                      "scan_shift_tb")
    if problems or not passed:
        print("scan_shift: FAILED")
        sys.exit(1)
    print("scan_shift: every chain shifts")


if __name__ == "__main__":
    main()
