# Scan shift runner
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
KIT_MODEL_GLOB = "asap7sc7p5t_*_RVT_*.v"
PHYSICAL_ONLY_MODELS = "empty.v"


def say(text):
    print(f"scan-shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def modules_of(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S)}


def primitives_of(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"\bprimitive\s+(\w+)\b.*?\bendprimitive\b", text, re.S)}


def family(name):
    return re.sub(r"x\d+(p\d+)?(DC)?(_ASAP7_75t_\w+)$", r"\3", name)


def netlist_masters(netlist):
    masters = {}
    for master, name in INSTANCE.findall(netlist):
        if master not in KEYWORDS:
            masters[name.lstrip("\\")] = master
    return masters


def plain_name(name):
    return name.replace("\\", "")


# Read the chain order
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) < 6 or words[2] != "clock" or words[4] != "length":
                fail(f"{path}:{number}: unparsed chain line: {line}")
            current = int(words[1])
            chains[current] = {"clock": words[3], "length": int(words[5]), "stages": []}
        elif len(words) == 3 and current is not None and int(words[0]) == current:
            stages = chains[current]["stages"]
            if int(words[1]) != len(stages):
                fail(f"{path}:{number}: position {words[1]} out of order")
            stages.append(plain_name(words[2]))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for index, chain in chains.items():
        if len(chain["stages"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['stages'])} stages for a length of {chain['length']}")
    return chains


# Check the stages against the netlist
def check_stages(chains, masters):
    # Spare flip-flops have every input tied low and join no chain
    scan_cells = {name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")}
    listed = set()
    for index, chain in sorted(chains.items()):
        for position, name in enumerate(chain["stages"]):
            master = masters.get(name)
            if master is None:
                fail(f"chain {index} stage {position}: {name} is not in the netlist")
            if not master.startswith("SDFH"):
                fail(f"chain {index} stage {position}: {name} is a {master}, not an inverting scan flip-flop")
            if name in listed:
                fail(f"chain {index} stage {position}: {name} is listed twice")
            listed.add(name)
    unlisted = scan_cells - listed
    if unlisted:
        fail(f"{len(unlisted)} scan flip-flops are in no chain, for example {sorted(unlisted)[0]}")
    say(f"{len(listed)} scan flip-flops in {len(chains)} chains, each stage an inverting SDFH")


# Write the models of the netlist's cells, renamed from RVT to their flavour
def write_cell_models(masters, cell_dir, own_model_files, macro_models, out):
    kit_text = "".join(path.read_text() for path in sorted(Path(cell_dir).glob(KIT_MODEL_GLOB)))
    kit = modules_of(kit_text)
    physical = modules_of((Path(cell_dir) / PHYSICAL_ONLY_MODELS).read_text())
    own = {}
    for path in own_model_files:
        for name, text in modules_of(Path(path).read_text()).items():
            own[name] = text
            own.setdefault(family(name), (name, text))
    macros = set()
    for path in macro_models:
        macros.update(modules_of(Path(path).read_text()))

    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives_of(kit_text).values())
    missing = []
    kinds = {"kit": 0, "own": 0, "renamed": 0}
    for master in sorted(set(masters.values())):
        if master in macros:
            continue
        match = CELL_NAME.match(master)
        if not match:
            missing.append(master)
            continue
        rvt = f"{match.group(1)}_ASAP7_75t_R"
        if rvt in own:
            source, kinds["own"] = own[rvt], kinds["own"] + 1
        elif family(rvt) in own:
            # Use our own model for every drive strength of its cell
            model_name, source = own[family(rvt)]
            source = re.sub(rf"\bmodule\s+{model_name}\b", f"module {rvt}", source, count=1)
            kinds["own"] += 1
        elif rvt in kit:
            source, kinds["kit"] = kit[rvt], kinds["kit"] + 1
        elif rvt in physical:
            source = physical[rvt]
        else:
            missing.append(master)
            continue
        if master != rvt:
            source = re.sub(rf"\bmodule\s+{rvt}\b", f"module {master}", source, count=1)
            kinds["renamed"] += 1
        parts.append(source)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    Path(out).write_text("\n\n".join(parts) + "\n")
    say(f"cell models in {out}: {kinds['kit']} from the kit, {kinds['own']} of our own, "
        f"{kinds['renamed']} renamed from RVT to their flavour")


# Write the stage taps in chain order
def write_stage_taps(chains, out):
    names = [name for _, chain in sorted(chains.items()) for name in chain["stages"]]
    lines = ["// Stage taps, written by tests/scan/run_scan_shift.py", "module scan_stage_taps;",
             f"  localparam int COUNT = {len(names)};", "  wire [COUNT-1:0] qn;"]
    lines += [f"  assign qn[{index}] = scan_shift_tb.dut.\\{name} .QN;" for index, name in enumerate(names)]
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def run(netlist_path, chains_path, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    say(f"netlist {netlist_path}, chains {chains_path}")
    netlist = Path(netlist_path).read_text()
    masters = netlist_masters(netlist)
    chains = read_chains(chains_path)
    check_stages(chains, masters)

    cell_dir = Path(os.environ["SCAN_CELL_DIR"])
    if not (cell_dir / PHYSICAL_ONLY_MODELS).is_file():
        fail(f"no cell models in {cell_dir}")
    cells = work / "cells.v"
    own_models = os.environ.get("SCAN_OWN_CELLS", "").split()
    macro_models = os.environ.get("SCAN_MACRO_MODELS", "").split()
    write_cell_models(masters, cell_dir, own_models, macro_models, cells)
    taps = work / "stage_taps.sv"
    write_stage_taps(chains, taps)

    # Run the simulator
    bench = Path(__file__).with_name("scan_shift_tb.sv")
    command = shlex.split(os.environ["SCAN_SIM"]) + shlex.split(os.environ.get("SCAN_SIM_OPTIONS", "")) + [
        str(cells), *macro_models, str(netlist_path), str(taps), str(bench), f"+chains={chains_path}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = work / "sim.log"
    say(f"simulating, log in {log_path}")
    passed = False
    failed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan-shift:"):
                print(line, end="", flush=True)
                passed = passed or line.startswith("scan-shift: PASS")
                failed = failed or line.startswith("scan-shift: FAIL")
        status = process.wait()
    elapsed = time.monotonic() - start

    if status != 0 or failed or not passed:
        for line in log_path.read_text().splitlines()[-15:]:
            print(f"  | {line}")
        fail(f"the simulator exited {status} after {elapsed:.0f} s without a pass")
    say(f"done in {elapsed:.0f} s")


# Break one chain link or scan_out gate in a copy of the netlist
def break_link(kind, netlist_path, chains_path, out):
    netlist = Path(netlist_path).read_text()
    chains = read_chains(chains_path)

    def si_span(name):
        header = re.search(rf"^\s*SDFH\w+\s+{re.escape(chr(92) + name)}\s+\(", netlist, re.M)
        if header is None:
            header = re.search(rf"^\s*SDFH\w+\s+{re.escape(name)}\s+\(", netlist, re.M)
        if header is None:
            fail(f"{name} is not in {netlist_path}")
        end = netlist.index(");", header.end())
        si = re.compile(r"\.SI\(([^()]*)\)").search(netlist, header.end(), end)
        if si is None:
            fail(f"{name} has no SI connection")
        # Keep the net's text whole: an escaped name ends in a space
        return si.span(1), si.group(1)

    edits = []
    if kind == "cut":
        # Leave the middle stage's scan input of the longest chain open
        index = max(chains, key=lambda chain: chains[chain]["length"])
        position = chains[index]["length"] // 2
        span, net = si_span(chains[index]["stages"][position])
        edits.append((span, ""))
        say(f"cut: chain {index} stage {position} loses its scan input {net.strip()}")
    elif kind == "cross":
        # Exchange the scan inputs of two chains at one position, which keeps every length and polarity
        first, second = sorted(chains, key=lambda chain: -chains[chain]["length"])[:2]
        position = min(chains[first]["length"], chains[second]["length"]) // 2
        span_a, net_a = si_span(chains[first]["stages"][position])
        span_b, net_b = si_span(chains[second]["stages"][position])
        edits += [(span_a, net_b), (span_b, net_a)]
        say(f"cross: chains {first} and {second} exchange their scan inputs at stage {position}")
    elif kind == "skip":
        # Bypass two stages of one chain, which keeps its polarity and shortens it by two
        index = max(chains, key=lambda chain: chains[chain]["length"])
        position = chains[index]["length"] // 4
        stages = chains[index]["stages"]
        span_a, net_a = si_span(stages[position])
        span_c, net_c = si_span(stages[position + 2])
        edits.append((span_c, net_a))
        say(f"skip: chain {index} stage {position + 2} takes the scan input of stage {position}")
    elif kind == "ungated":
        # Tie the scan_en input of one scan_out gate high
        index = len(chains) // 2
        gate = f"scan_out_gate_{index}"
        header = re.search(rf"^\s*\w+\s+\\?{gate}\s+\(", netlist, re.M)
        if header is None:
            fail(f"{gate} is not in {netlist_path}")
        pin = re.compile(r"\.A\(([^()]*)\)").search(netlist, header.end(), netlist.index(");", header.end()))
        if pin is None:
            fail(f"{gate} has no A connection")
        edits.append((pin.span(1), "1'b1"))
        say(f"ungated: {gate} has its A input ({pin.group(1).strip()}) tied high")
    elif kind == "swap":
        # Exchange two neighbouring stages of one chain, which keeps its length and polarity
        index = max(chains, key=lambda chain: chains[chain]["length"])
        position = chains[index]["length"] // 3
        stages = chains[index]["stages"]
        span_a, net_a = si_span(stages[position])
        span_b, net_b = si_span(stages[position + 1])
        span_c, net_c = si_span(stages[position + 2])
        # a takes b's output, b takes the net before a, the stage after b takes a's output
        edits += [(span_a, net_c), (span_b, net_a), (span_c, net_b)]
        say(f"swap: chain {index} stages {position} and {position + 1} change places")
    else:
        fail(f"unknown break {kind}")

    for (begin, end), text in sorted(edits, reverse=True):
        netlist = netlist[:begin] + text + netlist[end:]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(netlist)
    say(f"broken netlist in {out}")


# Write the cell models that a netlist needs, for another gate-level bench
def cells(netlist_path, out):
    cell_dir = Path(os.environ["SCAN_CELL_DIR"])
    if not (cell_dir / PHYSICAL_ONLY_MODELS).is_file():
        fail(f"no cell models in {cell_dir}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    masters = netlist_masters(Path(netlist_path).read_text())
    write_cell_models(masters, cell_dir, os.environ.get("SCAN_OWN_CELLS", "").split(),
                      os.environ.get("SCAN_MACRO_MODELS", "").split(), out)


def main(argv):
    if len(argv) == 4 and argv[0] == "run":
        run(*argv[1:])
    elif len(argv) == 3 and argv[0] == "cells":
        cells(*argv[1:])
    elif len(argv) == 5 and argv[0] == "break":
        break_link(*argv[1:])
    else:
        sys.exit("usage: run_scan_shift.py run NETLIST CHAINS WORK_DIR\n"
                 "       run_scan_shift.py cells NETLIST OUT_MODELS\n"
                 "       run_scan_shift.py break cut|cross|skip|swap|ungated NETLIST CHAINS OUT_NETLIST")


if __name__ == "__main__":
    main(sys.argv[1:])
