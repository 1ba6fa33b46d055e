#!/usr/bin/env python3
"""Lists the registers of another clock that each reset synchroniser's asynchronous clear reaches.

usage: reset_reach.py [--rtl FOLDER] [--work FOLDER] [--expect-none]

The RTL of designs/hstx_top.json (from FOLDER, default the repository) is read by Yosys in
functional mode (scan_mode and mbist_mode held low) and flattened. A register changes
asynchronously when its clear or set is driven, through logic, by a reset pin or by another
register that changes asynchronously. Each such register is traced forward through logic to the
data, enable and reset inputs of registers on another clock. With --expect-none the script fails
when any such path is found.
"""

import argparse
import collections
import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RESET_PINS = ("lane_rst_n", "por_rst_n", "s_axil_aresetn", "fb_rst_n")
SYNCHRONISERS = {"lane_rst_n": "u_clkgen.u_lane_reset", "por_rst_n": "u_clkgen.u_por_reset",
                 "s_axil_aresetn": "u_clkgen.u_axil_reset", "fb_rst_n": "u_clkgen.u_fb_reset"}
HELD_LOW = ("scan_mode", "mbist_mode", "mbist_start", "scan_en")
CLOCK_GATE = "sg13g2_slgcp_1"
ASYNC_PINS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_PINS = {"CLK"}


def run_yosys(rtl, work):
    design = json.load(open(os.path.join(ROOT, "designs", "hstx_top.json")))
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    boxes = " ".join(f"--blackboxed-module {name}" for name in
                     ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", CLOCK_GATE))
    sources = " ".join(os.path.join(rtl, name) for name in design["files"])
    netlist = os.path.join(work, "reset_reach.json")
    held = "\n".join(f"delete -port w:{name}\nconnect -set {name} 1'b0" for name in HELD_LOW)
    script = f"""read_liberty -lib {cells}
read_verilog -DFUNCTIONAL -lib {srams}/RM_IHPSG13_1P_256x48_c2_bm_bist.v
read_verilog -DFUNCTIONAL -lib {srams}/RM_IHPSG13_2P_256x32_c2_bm_bist.v
read_slang --top hstx_top --single-unit --ignore-timing --ignore-assertions {boxes} {sources}
hierarchy -top hstx_top
proc
flatten
memory_map
{held}
opt -fast
opt_clean
write_json {netlist}
"""
    path = os.path.join(work, "reset_reach.ys")
    open(path, "w").write(script)
    log = os.path.join(work, "reset_reach.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", path], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(netlist):
        sys.exit(f"reset_reach: yosys failed, see {log}")
    return json.load(open(netlist))


def analyse(netlist):
    module = netlist["modules"]["hstx_top"]
    # A bit takes its most hierarchical public name, which is the register's own.
    names = {}
    aliases = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            aliases[bit].add(name)
            rank = (not name.startswith("$"), name.count("."), -len(name))
            if bit not in names or rank > names[bit][0]:
                names[bit] = (rank, label)
    names = {bit: label for bit, (rank, label) in names.items()}

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for bit in port["bits"]:
            if isinstance(bit, int):
                ports[bit] = name

    drivers = {}
    readers = collections.defaultdict(list)
    registers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        is_register = "dff" in kind.lower() or kind.startswith("$dlatch") or kind.startswith("$adlatch")
        if is_register:
            registers[cell_name] = cell
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (cell_name, pin)
                else:
                    readers[bit].append((cell_name, pin))

    def register_name(cell_name):
        # The flattened cell keeps its instance path, so the alias in that scope is the register.
        scope = cell_name[:cell_name.index("$")] if "$" in cell_name else ""
        bits = [b for b in registers[cell_name]["connections"].get("Q", []) if isinstance(b, int)]
        for bit in bits:
            own = sorted(alias for alias in aliases[bit]
                         if alias.startswith(scope) and "." not in alias[len(scope):] and "$" not in alias)
            if own:
                return own[0]
        for bit in bits:
            if bit in names:
                return names[bit].split("[")[0]
        return cell_name

    # CLOCK DOMAINS
    def clock_of(cell_name):
        bit = registers[cell_name]["connections"]["CLK"][0]
        for _ in range(200):
            if bit in ports:
                return ports[bit]
            if bit not in drivers:
                return "unknown"
            driver, pin = drivers[bit]
            cell = module["cells"][driver]
            if cell["type"] == CLOCK_GATE:
                return "axil_clk"
            inputs = [b for p, bs in cell["connections"].items()
                      if cell.get("port_directions", {}).get(p) == "input" for b in bs if isinstance(b, int)]
            if len(inputs) != 1:
                return "unknown"
            bit = inputs[0]
        return "unknown"

    clocks = {name: clock_of(name) for name in registers}

    # FORWARD CONE THROUGH LOGIC
    def cone(start_bits):
        # Nets reached from start_bits through combinational cells, and the register inputs at the end.
        seen = set(start_bits)
        stack = list(start_bits)
        ends = set()
        while stack:
            bit = stack.pop()
            for cell_name, pin in readers.get(bit, []):
                if cell_name in registers:
                    ends.add((cell_name, pin))
                    continue
                cell = module["cells"][cell_name]
                for out_pin, out_bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(out_pin) != "output":
                        continue
                    for out_bit in out_bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            stack.append(out_bit)
        return ends

    # ASYNCHRONOUS CHANGES
    # origin[register] is the reset pin whose assertion reaches the register's clear or set.
    origin = {}
    frontier = []
    for pin_name in RESET_PINS:
        bits = [b for b in module["ports"][pin_name]["bits"] if isinstance(b, int)]
        for cell_name, pin in cone(bits):
            if pin in ASYNC_PINS and cell_name not in origin:
                origin[cell_name] = pin_name
                frontier.append(cell_name)
    while frontier:
        cell_name = frontier.pop()
        q_bits = [b for b in registers[cell_name]["connections"].get("Q", []) if isinstance(b, int)]
        for reader, pin in cone(q_bits):
            if pin in ASYNC_PINS and reader not in origin:
                origin[reader] = origin[cell_name]
                frontier.append(reader)

    # SYNCHRONISER OUTPUTS
    # Each changing register is credited to the synchroniser output whose clear reaches it.
    source = {}
    for start in sorted(origin, key=register_name):
        if not register_name(start).endswith(".second_q"):
            continue
        source[start] = register_name(start)
        stack = [start]
        while stack:
            cell_name = stack.pop()
            q_bits = [b for b in registers[cell_name]["connections"].get("Q", []) if isinstance(b, int)]
            for reader, pin in cone(q_bits):
                if pin in ASYNC_PINS and reader not in source:
                    source[reader] = register_name(start)
                    stack.append(reader)

    # REACH
    reach = collections.defaultdict(lambda: collections.defaultdict(set))
    for cell_name in origin:
        if register_name(cell_name).endswith(".first_q"):
            continue
        q_bits = [b for b in registers[cell_name]["connections"].get("Q", []) if isinstance(b, int)]
        for reader, pin in cone(q_bits):
            if clocks[reader] != clocks[cell_name] and pin not in CLOCK_PINS:
                key = source.get(cell_name, origin[cell_name])
                reach[key][(clocks[cell_name], clocks[reader], register_name(reader))].add(register_name(cell_name))
    return reach, clocks, origin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=ROOT)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_reach"))
    parser.add_argument("--expect-none", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = run_yosys(os.path.abspath(args.rtl), args.work)
    reach, clocks, origin = analyse(netlist)
    if not origin:
        sys.exit("reset_reach: no register is cleared by a reset pin, so the netlist was not read as expected")

    total = 0
    for key in sorted(reach):
        print(f"{key} ({SYNCHRONISERS[key]} output)" if key in SYNCHRONISERS else key)
        for (source_clock, reader_clock, reader) in sorted(reach[key]):
            sources = sorted(reach[key][(source_clock, reader_clock, reader)])
            print(f"  {source_clock} -> {reader_clock}  {reader}  <-  {', '.join(sources)}")
            total += 1
    print(f"reset_reach: {len(origin)} registers change asynchronously, "
          f"{total} registers of another clock are reached")
    if args.expect_none and total:
        sys.exit(1)


if __name__ == "__main__":
    main()
