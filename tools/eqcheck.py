import argparse
import json
import re
import sys


# NETLIST COPY
def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found on module {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port's nets stay as wires, so that whatever drove them still has a load.
    for port in ports:
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", text, 1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in the netlist")
    return text


def apply_fault(text, fault_file):
    for line in open(fault_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "swap" or len(words) != 3:
            sys.exit(f"{fault_file}: unknown fault line: {line.strip()}")
        first, second = words[1], words[2]
        pattern = re.compile(r"(?<![\w.$\\])(" + re.escape(first) + "|" + re.escape(second) + r")(?![\w$\[])")
        count = len(pattern.findall(text))
        if first not in text or second not in text:
            sys.exit(f"{fault_file}: net {first} or {second} not in the netlist")
        text = pattern.sub(lambda found: second if found.group(1) == first else first, text)
        print(f"fault: swapped {first} and {second} ({count} places)")
    return text


def write_netlist(args):
    text = open(args.source).read()
    text = remove_ports(text, args.top, args.remove_port)
    if args.fault:
        text = apply_fault(text, args.fault)
    open(args.output, "w").write(text)


# JOB FILE
def quoted(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def write_job(args):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: " + quoted(args.liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # Without the rule, pulses and crossings between the clocks go unchecked; the
    # crossings are covered by the sign-off command instead.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    open(args.output, "w").write("\n".join(lines) + "\n")


# REPORT
def summary(args):
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"EQUIVALENCE {args.top}: no report ({error})")
        return 1
    resources = report.get("resources") or {}
    comparison = report.get("comparison") or {}
    print(f"EQUIVALENCE {args.top}: {report.get('verdict')} exit {report.get('exit_code')}"
          f" wall {resources.get('wall_s', 0):.1f} s peak {resources.get('peak_rss_mb')} MB"
          f" compared {comparison.get('compare_points_compared')}"
          f" differences {comparison.get('differences_found')}")
    for difference in (comparison.get("differences") or [])[:4]:
        print(f"  difference: {json.dumps(difference)[:300]}")
    if report.get("why"):
        print(f"  why: {report.get('why')}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--fault")
    netlist.add_argument("source")
    netlist.add_argument("output")

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--liberty", action="append", required=True)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("output")

    report = commands.add_parser("summary")
    report.add_argument("--top", required=True)
    report.add_argument("report")

    args = parser.parse_args()
    if args.command == "netlist":
        write_netlist(args)
    elif args.command == "job":
        write_job(args)
    else:
        sys.exit(summary(args))


main()
