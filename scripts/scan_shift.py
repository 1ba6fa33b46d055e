#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
PARTITION = "hstx_lane_pair"
PARTITION_CHAINS = 4
PARTITION_REPORT = "build/hstx_lane_pair/reports/ihp-sg13g2/hstx_lane_pair/base/2_scan_chains.txt"
LEVELS = {
    "pair": {
        "top": "hstx_lane_pair",
        "chains": 4,
        "partitions": 0,
        "srams": ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
    },
    "top": {
        "top": "hstx_top",
        "chains": 5,
        "partitions": 4,
        "srams": ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                  "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
    },
}
OUTPUT_PINS = ("Q", "Q_N", "X", "Y")
KEYWORDS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
# Cells counted in the log, so that a final netlist shows what it carries.
PHYSICAL = {"fill": r"sg13g2_fill_", "decap": r"sg13g2_decap_", "antenna": r"sg13g2_antenna"}


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def clean(net):
    return net.strip().lstrip("\\").strip()


# NETLIST READING
def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        outputs = set()
        instances = []
        assigns = []
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "output":
                for port in re.sub(r"^output\s*(\[[^]]*\])?", "", statement).split(","):
                    outputs.add(clean(port))
                continue
            if word in KEYWORDS:
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                assigns.append((clean(assign.group(1)), clean(assign.group(2))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"unparsed statement in module {match.group(1)} of {path}: {statement[:120]}")
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))}
            instances.append((instance.group(1), clean(instance.group(2)), pins))
        modules[match.group(1)] = {"path": path, "outputs": outputs, "instances": instances,
                                   "assigns": assigns}


def drivers_of(modules, name):
    """Map every net of a module to the cells or assignments that drive it."""
    module = modules[name]
    drivers = {}
    for target, source in module["assigns"]:
        drivers.setdefault(target, []).append(("assign", None, {"A": source}, "A"))
    for cell, instance, pins in module["instances"]:
        if cell in modules:
            outputs = [pin for pin in pins if pin in modules[cell]["outputs"]]
        else:
            outputs = [pin for pin in OUTPUT_PINS if pin in pins]
        for pin in outputs:
            if pins[pin] and not pins[pin].startswith("{"):
                drivers.setdefault(pins[pin], []).append((cell, instance, pins, pin))
    return drivers


def trace(modules, drivers, module, scan_out, scan_in, label):
    """Walk from scan_out back to scan_in, counting scan flops and following partition chains."""
    net = scan_out
    flops = 0
    inverted = False
    passes = []
    seen = set()
    while net != scan_in:
        if net in seen or net not in drivers[module]:
            return None, f"{label} stops at net {net} of {module} after {flops} flops"
        seen.add(net)
        if len(drivers[module][net]) > 1:
            names = ", ".join(f"{cell} {instance or ''}".strip() for cell, instance, _, _ in drivers[module][net])
            return None, f"{label} net {net} of {module} has {len(drivers[module][net])} drivers ({names})"
        cell, instance, pins, pin = drivers[module][net][0]
        if cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif re.match(r"sg13g2_inv_", cell):
            inverted = not inverted
            net = pins["A"]
        elif re.match(r"sg13g2_sdf", cell):
            flops += 1
            if pin == "Q_N":
                inverted = not inverted
            net = pins["SCD"]
        elif cell in modules and re.fullmatch(r"scan_out_\d+", pin):
            chain = int(pin.rsplit("_", 1)[1])
            inner, problem = trace(modules, drivers, cell, pin, f"scan_in_{chain}", f"{label} in {instance}")
            if problem:
                return None, problem
            flops += inner[0]
            inverted ^= inner[1]
            passes.append((instance, chain))
            net = pins.get(f"scan_in_{chain}", "")
        else:
            return None, f"{label} reaches {cell} {instance} after {flops} flops"
    return (flops, inverted, passes), None


def report_lengths(path, chains):
    lengths = {}
    for match in re.finditer(r"Scan chain 'chain_(\d+)' has (\d+) cells", open(path).read()):
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        fail(f"{path} lists {len(lengths)} chains, {chains} expected")
    return [lengths[index] for index in range(chains)]


def check_annotation(level, delays, log):
    """Fail unless Icarus found every entry of the SDF files."""
    cells = []
    for _, path, copies in delays:
        count = len(re.findall(r"^\s*\(INSTANCE \S", open(path).read(), re.M))
        if count == 0:
            fail(f"{path} holds no cell")
        cells.append(f"{count} cells of {os.path.basename(path)}" + (f" on {copies} copies" if copies > 1 else ""))
    messages = [line for line in log.splitlines() if line.startswith("SDF ")]
    errors = [line for line in messages if line.startswith("SDF ERROR")]
    conditions = [line for line in messages if line.endswith("COND not supported.")]
    others = [line for line in messages if line not in errors and line not in conditions]
    print(f"scan_shift: {level} annotated {' and '.join(cells)}, {len(errors)} errors,"
          f" {len(conditions)} conditional arcs left to their unconditional ones")
    for line in (errors + others)[:10]:
        print(f"scan_shift: {line}")
    if errors or others:
        fail(f"{level} SDF annotation has {len(errors)} errors and {len(others)} other messages")


def check_delays(level, lines, chains):
    """Fail if a chain output changes at its clock edge, as it does when no delay acts.

    A chain whose output never moves is left to the pattern compare."""
    found = [re.search(r" output delay (\S+) ns over (\d+) changes$", line) for line in lines]
    found = [(float(match.group(1)), int(match.group(2))) for match in found if match]
    moved = [delay for delay, changes in found if changes > 0]
    if len(found) != chains or not moved:
        fail(f"{level} {len(found)} output delays reported for {chains} chains, {len(moved)} outputs moved")
    prompt = sum(1 for delay in moved if delay <= 0.0)
    if prompt:
        fail(f"{level} {prompt} of {len(moved)} chain outputs change with the clock edge, so the delays did not act")
    print(f"scan_shift: {level} chain outputs follow the clock by {min(moved):.3f} to {max(moved):.3f} ns")


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pair-netlist", help="partition netlist, for the top")
    parser.add_argument("--pair-report", default=PARTITION_REPORT, help="partition chain report, for the top")
    parser.add_argument("--sdf", help="SDF of the netlist, for a run with delays")
    parser.add_argument("--pair-sdf", help="partition SDF, for a run of the top with delays")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]
    name = level["top"]

    # INPUTS
    pdk = os.environ.get("PDK_ROOT", "")
    models = [os.path.join(pdk, CELLS, "sg13g2_udp.v"), os.path.join(pdk, CELLS, "sg13g2_stdcell.v")]
    models += [os.path.join(pdk, SRAMS, file) for file in level["srams"]]
    sources = [args.netlist]
    reports = [args.report]
    if level["partitions"]:
        if not args.pair_netlist:
            fail(f"the {args.level} level needs --pair-netlist")
        sources.append(args.pair_netlist)
        reports.append(args.pair_report)
    # The partition's file goes on every copy in the top, and the top's on the top.
    delays = []
    if args.sdf or args.pair_sdf:
        if level["partitions"] and not (args.sdf and args.pair_sdf):
            fail(f"a run of the {args.level} level with delays needs --sdf and --pair-sdf")
        if level["partitions"]:
            delays = [("TOP_SDF", args.sdf, 1), ("PAIR_SDF", args.pair_sdf, level["partitions"])]
        else:
            delays = [("PAIR_SDF", args.sdf, 1)]
    for path in sources + reports + models + [path for _, path, _ in delays]:
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing {path}")

    modules = {}
    for path in sources:
        read_netlist(path, modules)
    for module in [name] + ([PARTITION] if level["partitions"] else []):
        if module not in modules:
            fail(f"no module {module} in {' or '.join(sources)}")

    # CELLS
    # A cell without a model would stop the compiler, so the whole list is given here.
    known = set(modules)
    for path in models:
        known |= module_names(path)
    missing = {}
    for module in modules.values():
        counts = {kind: 0 for kind in PHYSICAL}
        spares = 0
        for cell, instance, _ in module["instances"]:
            if cell not in known:
                missing.setdefault(cell, instance)
            for kind, pattern in PHYSICAL.items():
                if re.match(pattern, cell):
                    counts[kind] += 1
            if instance.startswith("spare_"):
                spares += 1
        summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        print(f"scan_shift: {os.path.basename(module['path'])} has {len(module['instances'])} instances"
              f" ({summary}, {spares} spare)")
    if missing:
        fail("no model for " + ", ".join(f"{cell} ({instance})" for cell, instance in sorted(missing.items())))

    # CHAIN LENGTHS
    # The reports' lengths drive the simulation. Each chain is also traced through the
    # netlists, and a difference fails the check after the simulation has run.
    lengths = report_lengths(args.report, level["chains"])
    pair_lengths = report_lengths(args.pair_report, PARTITION_CHAINS) if level["partitions"] else []
    drivers = {module: drivers_of(modules, module) for module in modules}
    chains = [(f"chain {index}", f"scan_out_{index}", f"scan_in_{index}", lengths[index], [])
              for index in range(level["chains"])]
    for index in range(level["partitions"] * PARTITION_CHAINS):
        pair, chain = divmod(index, PARTITION_CHAINS)
        chains.append((f"pair chain {index}", f"scan_out_pair[{index}]", f"scan_in_pair[{index}]",
                       pair_lengths[chain], [(f"u_pair{pair}", chain)]))
    inverts = []
    problems = []
    for label, scan_out, scan_in, length, route in chains:
        traced, problem = trace(modules, drivers, name, scan_out, scan_in, label)
        inverts.append(bool(traced and traced[1]))
        if problem:
            problems.append(problem)
            continue
        flops, inverted, passes = traced
        through = "".join(f" through {instance} chain {chain}" for instance, chain in passes)
        print(f"scan_shift: {args.level} {label} traced {flops} flops{through}, report {length}"
              f"{', inverted' if inverted else ''}")
        if passes != route:
            expected = " and ".join(f"{instance} chain {chain}" for instance, chain in route) or "no partition"
            problems.append(f"{label} passes{through or ' no partition'}, {expected} expected")
        if flops != length:
            problems.append(f"{label} has {flops} flops in the netlist and {length} in the report")
    for problem in problems:
        print(f"scan_shift: {args.level} {problem}")

    # SIMULATION
    os.makedirs(args.work, exist_ok=True)
    bench = f"tests/scan_shift/{args.level}_shift_tb.v"
    image = os.path.join(args.work, f"scan_shift_{args.level}.vvp")
    own = level["chains"]
    # With delays the SRAM models keep their specify blocks, which carry the read arcs
    # that the SDF files annotate, and FUNCTIONAL is left undefined.
    if delays:
        command = ["iverilog", "-g2005", "-gspecify", "-ginterconnect"]
        command += [f'-D{define}="{path}"' for define, path, _ in delays]
    else:
        command = ["iverilog", "-g2005", "-DFUNCTIONAL"]
    command += ["-s", f"{args.level}_shift_tb", "-o", image]
    command.append(f"-P{args.level}_shift_tb.INVERT={own}'b" +
                   "".join("1" if bit else "0" for bit in reversed(inverts[:own])))
    command += [f"-P{args.level}_shift_tb.LENGTH_{index}={length}" for index, length in enumerate(lengths)]
    if level["partitions"]:
        command.append(f"-P{args.level}_shift_tb.PAIR_INVERT={len(inverts) - own}'b" +
                       "".join("1" if bit else "0" for bit in reversed(inverts[own:])))
        command += [f"-P{args.level}_shift_tb.PAIR_LENGTH_{index}={length}"
                    for index, length in enumerate(pair_lengths)]
    command += [bench, "tests/scan_shift/scan_chain_checker.v"] + sources + models
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines()
                  if "sorry: ifnone" not in line and "Timing checks are not supported" not in line]
        print("\n".join(errors[:20]))
        fail(f"{args.level} bench does not compile")
    try:
        run = subprocess.run(["vvp", "-n", image] + (["-sdf-warn"] if delays else []), capture_output=True,
                             text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"{args.level} simulation timed out")
    with open(os.path.join(args.work, f"scan_shift_{args.level}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(f"scan_shift: {args.level} {line[5:]}")
    results = [line for line in lines if " length " in line]
    if run.returncode != 0 or "SCAN done" not in lines or len(results) != len(chains):
        fail(f"{args.level} simulation did not finish")
    if delays:
        check_annotation(args.level, delays, run.stdout + run.stderr)
        check_delays(args.level, lines, len(chains))
    if any(not line.endswith(" PASS") for line in results):
        fail(f"{args.level} chain mismatch")
    if problems:
        fail(f"{args.level} netlist differs from the chain reports")
    print(f"scan_shift: {args.level} PASS")


if __name__ == "__main__":
    main()
