#!/usr/bin/env python3
# Timed simulation runs in Poppy
import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Poppy's delay-file summary, one line a file, and its closing line of timing checks
SDF_LINE = re.compile(r"^\[sdf\] (\S+) \((\w+), scope ([^)]*)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE "
                      r"mismatch\); IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
                      r"TIMINGCHECK (\d+) \((\d+) applied\); empty selected delval components (\d+); negative delays clamped "
                      r"(\d+); skipped constructs (\d+); parse errors (\d+); NTC \(31\.9\) (.*?); macro shells: (\d+)/(\d+) "
                      r"matched \(IOPATH (\d+) applied, TIMINGCHECK (\d+), INTERCONNECT loads (\d+)\)")
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(report-only, unit (\w+)\): (\d+) violation\(s\) on (\d+) instance\(s\)")
NETLIST_CELL = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s+\(")


# Pin directions of every cell and macro model
def pin_directions(models):
    directions = {}
    for match in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", models, re.S | re.M):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*);",
                                       match.group(3), re.M):
            for name in re.findall(r"\w+", declaration.group(4)):
                if declaration.group(2):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    pins[name] = declaration.group(1)
        for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,)]",
                                       match.group(2) + ","):
            name = declaration.group(4)
            if declaration.group(2):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{name}[{bit}]"] = declaration.group(1)
            else:
                pins[name] = declaration.group(1)
        directions[match.group(1)] = pins
    return directions


# Connections from a driver to a load in the netlist, each of which a delay file must give a wire delay
def netlist_connections(path, directions):
    text = Path(path).read_text()
    drivers = {}
    loads = {}
    header = re.search(r"^module \w+ \((.*?)\);(.*?)(?=^\s*\w+\s+\\?\S+\s+\()", text, re.S | re.M).group(2)
    for declaration in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
        name = declaration.group(4)
        names = [name] if not declaration.group(2) else \
            [f"{name}[{bit}]" for bit in range(int(declaration.group(3)), int(declaration.group(2)) + 1)]
        for net in names:
            side = drivers if declaration.group(1) == "input" else loads
            side[net] = side.get(net, 0) + 1
    unknown = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.S | re.M):
        if match.group(1) == "module":
            continue
        pins = directions.get(match.group(1))
        if pins is None:
            unknown.add(match.group(1))
            continue
        for connection in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(3), re.S):
            pin, net = connection.group(1), connection.group(2)
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                pairs = [(f"{pin}[{len(parts) - 1 - k}]", part) for k, part in enumerate(parts)]
            else:
                pairs = [(pin, net)]
            for name, net in pairs:
                if not net or name not in pins:
                    continue
                net = net.lstrip("\\").strip()
                side = drivers if pins[name] == "output" else loads
                side[net] = side.get(net, 0) + 1
    connected = [net for net in loads if drivers.get(net)]
    return sum(loads[net] for net in connected), len(connected), unknown


# Cells of the netlist that have timing arcs, and the rest by type
def netlist_counts(path, models):
    timed_types = set()
    for match in re.finditer(r"^module (\w+) .*?^endmodule", models, re.S | re.M):
        if re.search(r"^\s*specify\b.*=>", match.group(0), re.S | re.M):
            timed_types.add(match.group(1))
    cells = 0
    untimed = {}
    for line in Path(path).read_text().splitlines():
        match = NETLIST_CELL.match(line)
        if match and not line.lstrip().startswith("module "):
            kind = line.split()[0]
            if kind in timed_types or kind.startswith(("fakeram", "fakeregfile")):
                cells += 1
            else:
                untimed[kind] = untimed.get(kind, 0) + 1
    return cells, untimed


# Run one simulation and judge it
def run(args, row, netlist_cells, sdf_interconnects):
    name, corner, kind, plusargs = row
    work = Path(args.work)
    log = work / f"{name}.log"
    report = work / f"{name}.tchk"
    sdf = args.sdf[corner]
    mtm = "max" if corner == "ss" else "min"
    top = args.scan_top if kind == "scan" else args.top
    scope = args.scan_scope if kind == "scan" else args.scope
    files = args.scan_files if kind == "scan" else args.files
    command = [*shlex.split(args.simulator), "--threads", str(args.threads), "--top", top, *files,
               "-sdf", f"{mtm}:{scope}={sdf}", "-sdf_port_wires", "-sdf_macro", args.macros, "+neg_tchk",
               "-tchk_report", str(report), *args.plusargs[corner], *plusargs.replace("_+", " +").split()]
    if args.annotation_only:
        command += ["-timeout", "1"]
    report.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as sink:
        sink.write(" ".join(command) + "\n")
        sink.flush()
        try:
            status = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    text = log.read_text()
    problems = []

    # Annotation
    sdf_lines = [SDF_LINE.match(line) for line in text.splitlines() if line.startswith("[sdf] ")]
    if len(sdf_lines) != 1 or not sdf_lines[0]:
        problems.append("no delay-file summary that this script can read")
        annotation = "unread"
    else:
        g = [int(x) if x.isdigit() else x for x in sdf_lines[0].groups()]
        matched, cells, not_found, mismatched = g[3], g[4], g[5], g[6]
        iopaths, iopaths_applied, interconnects, interconnects_applied, unresolved = g[7], g[8], g[9], g[10], g[11]
        checks, checks_applied, skipped, parse_errors = g[12], g[13], g[16], g[17]
        macros, macro_shells = g[19], g[20]
        # The delay file's top-level cell, which holds the interconnects, counts as one more
        matched -= 1
        cells -= 1
        annotation = (f"cells {matched}/{netlist_cells}, interconnects {interconnects_applied}/{sdf_interconnects}, "
                      f"IOPATH {iopaths_applied}/{iopaths}, checks {checks_applied}/{checks}")
        if matched != cells or matched != netlist_cells or not_found or mismatched:
            problems.append(f"{matched} of {netlist_cells} netlist cells annotated")
        if iopaths_applied != iopaths or checks_applied != checks:
            problems.append(f"{iopaths - iopaths_applied} IOPATH and {checks - checks_applied} check lines not applied")
        if interconnects_applied != interconnects or interconnects != sdf_interconnects or unresolved:
            problems.append(f"{interconnects_applied} of {sdf_interconnects} interconnects applied")
        if skipped or parse_errors or macros != macro_shells:
            problems.append(f"{skipped} constructs skipped, {parse_errors} parse errors, {macros} of {macro_shells} macros")

    if args.annotation_only:
        # A run stopped by -timeout ends with 1, after its closing line of timing checks
        if status not in (0, 1) or not any(TCHK_LINE.match(line) for line in text.splitlines()):
            problems.append(f"the simulator ended with {status} and no closing line of timing checks")
        return name, corner, problems, seconds, annotation, "", []

    # End of the run, the bench's verdict and the timing checks
    tchk = [TCHK_LINE.match(line) for line in text.splitlines() if line.startswith("[tchk] ")]
    violations = None
    if status != 0:
        problems.append(f"the simulator ended with {status}")
    if len(tchk) != 1 or not tchk[0]:
        problems.append("no closing line of timing checks")
    else:
        violations = int(tchk[0].group(2))
    rows = []
    if report.exists():
        lines = report.read_text().splitlines()
        if not lines or not lines[0].startswith("t\tinstance"):
            problems.append("the violation report has no header")
        rows = [line.split("\t") for line in lines[1:] if line.strip()]
        if violations is not None and len(rows) != violations:
            problems.append(f"the report lists {len(rows)} violations, the simulator counted {violations}")
    else:
        problems.append("no violation report")
    if rows:
        instances = sorted({(r[1].split(".", 3)[-1] if kind != "scan" else r[1].split(".", 2)[-1], r[3]) for r in rows})
        problems.append(f"{len(rows)} timing violations on {len(instances)} instance checks: " +
                        ", ".join(f"{i} {c}" for i, c in instances[:4]))
    if kind == "scan":
        if "TIMED SCAN PASS" not in text:
            problems.append(next((line for line in text.splitlines() if line.startswith("TIMED SCAN FAIL")), "no TIMED SCAN line"))
    else:
        closing = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "[tchk]", "timed ports:"))]
        if "BENCH PASS" not in closing[-3:]:
            first = next((line for line in text.splitlines() if line.startswith("ERROR")), "no BENCH PASS")
            problems.append(f"bench: {first[:150]}")
        if "TIMED PORTS PASS" not in text:
            problems.append(next((line for line in text.splitlines() if line.startswith("TIMED PORTS FAIL")),
                                 "no TIMED PORTS line"))
    cycles = next((line.split()[-1] for line in text.splitlines() if line.startswith("FIGURE cycles")), "")
    return name, corner, problems, seconds, annotation, cycles, rows


def main():
    parser = argparse.ArgumentParser(description="Runs the timed simulations of one layout and judges each.")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--latency", nargs=2, metavar=("SS", "FF"), required=True,
                        help="mean clock arrivals of each corner, one clock a line")
    parser.add_argument("--stil", required=True, help="scan description")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--scan-files", nargs="+", required=True)
    parser.add_argument("--top", default="alkaid_rob_tb")
    parser.add_argument("--scope", default="alkaid_rob_tb.dut.u_netlist")
    parser.add_argument("--scan-top", default="timed_scan_tb")
    parser.add_argument("--scan-scope", default="timed_scan_tb.u_netlist")
    parser.add_argument("--macros", default="fakeram7_256x34,fakeregfile_128x64")
    parser.add_argument("--runs", nargs="+", required=True, help="NAME:CORNER:KIND:PLUSARGS, KIND bench or scan")
    parser.add_argument("--expect", nargs="*", default=[], help="NAME=PATTERN: the run must fail with this in its findings")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--summary", required=True, help="file for the table of runs")
    parser.add_argument("--annotation-only", action="store_true",
                        help="stop each run at its start and judge the annotation alone")
    args = parser.parse_args()
    args.sdf = {"ss": args.sdf[0], "ff": args.sdf[1]}
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # Plusargs of each corner: clock latencies and the chains of the scan description
    chains = []
    for line in Path(args.stil).read_text().splitlines():
        match = re.match(r"^\s*(ScanLength|ScanInversion)\s+(\d+);", line)
        if match and match.group(1) == "ScanLength":
            chains.append([match.group(2), None])
        elif match and chains:
            chains[-1][1] = match.group(2)
    if len(chains) != 8 or any(inverted is None for _, inverted in chains):
        print(f"timed runs: FAIL: {args.stil} does not describe 8 chains with their inversion")
        sys.exit(1)
    scan = [f"+length_{n}={length}" for n, (length, _) in enumerate(chains)]
    scan += [f"+inverted_{n}={inverted}" for n, (_, inverted) in enumerate(chains)]
    args.plusargs = {}
    for corner, path in zip(("ss", "ff"), args.latency):
        latency = dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())
        if set(latency) != {"core_clk", "reg_clk"}:
            print(f"timed runs: FAIL: {path} does not give both clocks")
            sys.exit(1)
        args.plusargs[corner] = [f"+core_latency_ps={latency['core_clk']}", f"+reg_latency_ps={latency['reg_clk']}", *scan]
        print(f"timed runs: {corner}: {' '.join(args.plusargs[corner][:2])}; chains {', '.join(l for l, _ in chains)}")

    # Count what the delay files must annotate
    models = "".join(Path(f).read_text() for f in sorted(set(args.files + args.scan_files)) if re.search(r"cells", Path(f).name))
    netlist_cells, untimed = netlist_counts(args.netlist, models)
    interconnects = {}
    for corner, sdf in args.sdf.items():
        with open(sdf) as source:
            interconnects[sdf] = sum(1 for line in source if "(INTERCONNECT " in line)
    if len(set(interconnects.values())) != 1:
        print(f"timed runs: FAIL: the delay files hold different numbers of interconnects: {interconnects}")
        sys.exit(1)
    sdf_interconnects = next(iter(interconnects.values()))
    print(f"timed runs: netlist {args.netlist}: {netlist_cells} cells with timing arcs; "
          f"without arcs: {', '.join(f'{n} {k}' for k, n in sorted(untimed.items())) or 'none'}; delay files: "
          f"{sdf_interconnects} interconnects each")
    if not sdf_interconnects or not netlist_cells:
        print("timed runs: FAIL: the delay files hold no interconnect, or the netlist no timed cell")
        sys.exit(1)

    # Every connection from a driver to a load must have its wire in the delay files
    models += "".join(Path(f).read_text() for f in sorted(set(args.files + args.scan_files))
                      if re.search(r"models/", f))
    connections, connected_nets, unknown = netlist_connections(args.netlist, pin_directions(models))
    print(f"timed runs: netlist: {connections} connections from a driver to a load on {connected_nets} nets")
    if unknown or connections != sdf_interconnects:
        print(f"timed runs: FAIL: the delay files give {sdf_interconnects} interconnects for the netlist's "
              f"{connections} connections" + (f"; cells without a model: {', '.join(sorted(unknown))}" if unknown else ""))
        sys.exit(1)

    rows = [tuple(spec.split(":", 3)) for spec in args.runs]
    expect = dict(item.split("=", 1) for item in args.expect)
    print(f"timed runs: {len(rows)} runs, {args.jobs} at once, {args.threads} threads each", flush=True)
    failed = 0
    table = open(args.summary, "w")

    def show(text):
        print(text, flush=True)
        table.write(text + "\n")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, corner, problems, seconds, annotation, cycles, violations in pool.map(
                lambda row: run(args, row, netlist_cells, sdf_interconnects), rows):
            cycles_text = f", {cycles} cycles" if cycles else ""
            if name in expect:
                caught = [p for p in problems if re.search(expect[name], p)]
                verdict = "failed as it must" if caught else "NOT CAUGHT"
                detail = caught[0] if caught else "; ".join(problems) or "passed"
                failed += 0 if caught else 1
            else:
                verdict = "pass" if not problems else "FAIL"
                detail = "; ".join(problems)
                failed += 1 if problems else 0
            show(f"{name:34} {corner}  {verdict:17} {seconds:7.1f} s{cycles_text}  {annotation}")
            if detail:
                show(f"    {detail[:400]}")
    show(f"timed runs: {len(rows) - failed} of {len(rows)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
