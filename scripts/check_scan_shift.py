import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import time

from own_checks import Checks

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
CHAIN_COUNT = 8
EXTRA_BITS = 256            # shifted beyond the longest chain, so every chain shows a full pattern
UNKNOWN = "1'bx"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS = ("LVT", "SLVT")

# Cells whose Liberty function the models cannot be built from
OWN_MODELS = {
    "ICGx1_ASAP7_75t_L": os.path.join(ROOT, "tb/macros/ICGx1_ASAP7_75t_L.sv"),
    "fakeram7_128x64": os.path.join(ROOT, "tb/macros/fakeram7_128x64.sv"),
    "fakeregfile_64x64": os.path.join(ROOT, "tb/macros/fakeregfile_64x64.sv"),
}


def run(command, log, checks, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        checks.fail(f"{command[0]} exited with {result.returncode}, see {log}")
        checks.finish()


def read_chains(path, checks):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line.strip())
        if header:
            index, length, port_in, port_out = (int(field) for field in header.groups())
            if not index == port_in == port_out:
                checks.fail(f"{path}:{number}: chain {index} names ports {port_in} and {port_out}")
            current = index
            chains[index] = {"length": length, "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        else:
            checks.fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    return chains


def liberty_files(platform, checks):
    files = []
    for vt in VTS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                checks.fail(f"{group} {vt} SS Liberty: {len(found)} files found in {platform}")
            files += found[:1]
    return files


BRACES = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    return len(text)


def expression(function):
    constants = {"0": "1'b0", "1": "1'b1"}
    if function.strip() in constants:
        return constants[function.strip()]
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Outputs with their Liberty functions, and the flop state if the cell has one
def liberty_model(cell):
    outputs = {}
    for match in re.finditer(r"\bpin \((\w+)\) \{", cell):
        block = cell[match.start():block_end(cell, match.start())]
        direction = re.search(r"direction : (\w+);", block).group(1)
        function = re.search(r'function : "([^"]*)";', block)
        if direction == "input":
            continue
        if function is None:
            return None
        outputs[match.group(1)] = expression(function.group(1))
    model = {"outputs": outputs, "state": None}
    state = re.search(r"\bff \((\w+), *(\w+)\) \{(.*?)\}", cell, re.S)
    if state:
        clock = re.search(r'clocked_on : "([^"]*)";', state.group(3)).group(1)
        next_state = re.search(r'next_state : "([^"]*)";', state.group(3)).group(1)
        model["state"] = (state.group(1), state.group(2), clock, expression(next_state))
    elif re.search(r"\b(latch|statetable) ", cell):
        return None
    return model


def liberty_models(wanted, platform, checks):
    models = {}
    for path in liberty_files(platform, checks):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell \((\w+)\) \{", text):
            if match.group(1) in wanted and match.group(1) not in models:
                models[match.group(1)] = liberty_model(text[match.start():block_end(text, match.start())])
    return models


# Every cell with a Liberty model becomes assigns and an always block in the top module, which
# compiles and runs several times faster than one module instance per cell. The clock gates and
# macros stay instances of their own models.
INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


def flatten(netlist, platform, work, checks):
    text = open(netlist).read()
    used = {match.group(1) for match in INSTANCE.finditer(text)}
    wanted = used - set(OWN_MODELS)
    models = liberty_models(wanted, platform, checks)
    missing = sorted(name for name in wanted if models.get(name) is None)
    if missing:
        checks.fail(f"no model for {len(missing)} masters: {missing[:5]}")
        checks.finish()

    states = []

    def cell(match):
        master, name, connections = match.groups()
        if master in OWN_MODELS:
            return match.group(0)
        model = models[master]
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}

        def substitute(function):
            return re.sub(r"\b[A-Z]\w*\b", lambda term: f"({pins.get(term.group(), UNKNOWN)} )", function)

        lines = []
        if model["state"]:
            state, inverse, clock, next_state = model["state"]
            register = f"state_{len(states)}"
            states.append((register, name.lstrip("\\")))
            edge = f"negedge {pins[clock[1:]]} " if clock.startswith("!") else f"posedge {pins[clock]} "
            lines.append(f" always @({edge}) {register} <= {substitute(next_state)};")
            function_of = {state: register, inverse: f"~{register}"}
        else:
            function_of = {}
        for pin, function in model["outputs"].items():
            if pin in pins:
                value = function_of.get(function) or substitute(function)
                lines.append(f" assign {pins[pin]} = {value};")
        return "\n".join(lines)

    body = INSTANCE.sub(cell, text)
    declarations = "".join(f" reg {register};\n" for register, _ in states)
    body = body.replace("\n wire ", "\n" + declarations + " wire ", 1)

    # The bench calls this once the pattern is in, one character for each flop in this order.
    # Verilator prints at most 8,192 bits at a time.
    task = " task dump_states(input integer file);\n"
    for first in range(0, len(states), 4096):
        chunk = ",\n   ".join(register for register, _ in states[first:first + 4096])
        task += f"  $fwrite(file, \"%b\", {{{chunk}}});\n"
    task += "  $fwrite(file, \"\\n\");\n endtask\n"
    body = body[:body.rindex("endmodule")] + task + body[body.rindex("endmodule"):]
    flat = os.path.join(work, "scan_netlist_flat.v")
    with open(flat, "w") as stream:
        stream.write(body)
    return flat, [OWN_MODELS[name] for name in sorted(used & set(OWN_MODELS))], [name for _, name in states]


def write_pattern(path, cycles, seed):
    chooser = random.Random(seed)
    bits = [[chooser.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    with open(path, "w") as stream:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(CHAIN_COUNT))
            stream.write(f"{word:02x}\n")
    return bits


def read_log(path, cycles, checks):
    lines = [line.strip() for line in open(path)]
    if len(lines) != cycles + 1 or not all(re.fullmatch(r"[01]{8}", line) for line in lines):
        checks.fail(f"{path}: expected {cycles + 1} lines of 8 scan_out bits")
        checks.finish()
    # Bit 7 comes first in the log.
    return [[line[CHAIN_COUNT - 1 - chain] for line in lines] for chain in range(CHAIN_COUNT)]


# The lag at which scan_out repeats scan_in for the rest of the run, and its polarity
def measure(sent, seen, least_compared):
    for lag in range(1, len(seen) - least_compared + 1):
        for polarity in (0, 1):
            if all(seen[cycle] == str(sent[cycle - lag] ^ polarity) for cycle in range(lag, len(seen))):
                return lag, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="the chain list of the tree stage, 4_scan_chains.txt")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    checks = Checks("check_scan_shift", args.pending)
    os.makedirs(args.work, exist_ok=True)
    for path in (args.odb, args.chains):
        if not os.path.exists(path):
            checks.fail(f"{path} does not exist")
    if checks.failures:
        checks.finish()
    started = time.time()

    # CHAIN LIST
    chains = read_chains(args.chains, checks)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        checks.fail(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            checks.fail(f"chain {index}: header says {chain['length']} flops, {len(chain['flops'])} listed")
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        checks.fail(f"{len(listed) - len(set(listed))} flops listed in more than one place")
    if checks.failures:
        checks.finish()

    # NETLIST AND MODELS
    netlist = os.path.join(args.work, "scan_netlist.v")
    environment = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist)
    run(["openroad", "-no_splash", "-threads", "4", "-exit", os.path.join(SCRIPTS, "scan_netlist.tcl")],
        os.path.join(args.work, "netlist.log"), checks, environment)
    scan_flops = set()
    for master, name in re.findall(r"^ (SDFH\w+) \\(\S+) *\(", open(netlist).read(), re.M):
        scan_flops.add(name)
    if not scan_flops:
        checks.fail("the netlist has no SDFH scan flop")
    unlisted = scan_flops - set(listed)
    stray = set(listed) - scan_flops
    if unlisted:
        checks.fail(f"{len(unlisted)} scan flops of the netlist are in no chain, first {sorted(unlisted)[:3]}")
    if stray:
        checks.fail(f"{len(stray)} listed flops are not scan flops of the netlist, first {sorted(stray)[:3]}")
    if checks.failures:
        checks.finish()

    # PATTERN
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + EXTRA_BITS
    pattern = os.path.join(args.work, "scan_pattern.hex")
    sent = write_pattern(pattern, cycles, args.seed)

    # SIMULATION
    bench = os.path.join(SCRIPTS, "scan_shift_tb.sv")
    flat, models, state_names = flatten(netlist, args.platform, args.work, checks)
    sources = [bench, flat] + models
    log = os.path.join(args.work, "scan_out.log")
    state_log = os.path.join(args.work, "scan_states.log")
    plusargs = [f"+pattern={pattern}", f"+log={log}", f"+states={state_log}", f"+cycles={cycles}"]
    # Verilator and C++ optimization are both off. They take two thirds of the build time and
    # win nothing on a run of two thousand cycles, and a scheduling fault cannot pass the check.
    build = os.path.join(args.work, "verilator")
    # While shifting, the macros' controls carry scan data, so their models' usage checks are
    # left out.
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "--Mdir", build,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O0", "-CFLAGS", "-O0",
         "+define+DALEA_NO_MACRO_USAGE_CHECKS"] + sources,
        os.path.join(args.work, "verilator_build.log"), checks)
    run([os.path.join(build, "Vscan_shift_tb")] + plusargs, os.path.join(args.work, "simulation.log"), checks)
    if f"SCAN_TB_DONE {cycles}" not in open(os.path.join(args.work, "simulation.log")).read():
        checks.fail("the simulation did not reach its end")
        checks.finish()
    seen = read_log(log, cycles, checks)
    states = open(state_log).read().split()
    if len(states) != 1 or len(states[0]) != len(state_names):
        checks.fail(f"{state_log}: expected one line of {len(state_names)} flop states")
        checks.finish()
    state_of = dict(zip(state_names, states[0]))

    # CHAINS
    # Every SDFH has only QN, so each flop inverts. After the last edge the k-th flop of a chain
    # holds the bit sent k edges before, inverted k times, and scan_out follows the last flop.
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        bits = sent[index]
        wrong = [name for position, name in enumerate(chain["flops"], 1)
                 if state_of.get(name) != str(bits[cycles - position] ^ (position % 2))]
        lag, polarity = measure(bits, seen[index], EXTRA_BITS)
        expected = length % 2
        if lag is None:
            shift = f"scan_out shows no copy of scan_in within {cycles} cycles"
        else:
            shift = f"scan_out follows scan_in after {lag} cycles, {'inverted' if polarity else 'true'}"
        order = f"{len(wrong)} flops out of order, first {wrong[0]}" if wrong else "every flop in its listed place"
        checks.figure(f"scan_chain_{index}", lag == length and polarity == expected and not wrong,
                      f"{shift}, against {length} flops listed ({'inverted' if expected else 'true'}), {order}")

    print(f"scan shift: {len(listed)} flops in {len(chains)} chains, {cycles} cycles, "
          f"{time.time() - started:.0f} s")
    checks.finish()


if __name__ == "__main__":
    main()
